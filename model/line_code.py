BD = 0x2_D0A6_39E5_7C1B_48F3
EBD = 0x1_4F2B_C690_D35E_A187

DATA_HEADER = 0b10       # bit 0 = 0, bit 1 = 1
CONTROL_HEADER = 0b01    # bit 0 = 1, bit 1 = 0
PAYLOAD_MASK = (1 << 64) - 1
SCRAMBLER_TAPS = (39, 58)

IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD
ERROR = 0xFE

TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]


def payload(block):
    return (block >> 2) & PAYLOAD_MASK


def header(block):
    return block & 0b11


def is_control(block):
    return block & 1


def payload_bytes(block):
    value = payload(block)
    return [(value >> (8 * i)) & 0xFF for i in range(8)]


def from_bytes(data, control):
    value = 0
    for i, byte in enumerate(data):
        value |= byte << (8 * i)
    return (value << 2) | (CONTROL_HEADER if control else DATA_HEADER)


def data_block(data):
    return from_bytes(data, False)


def idle_block():
    return from_bytes([0x1E, 0, 0, 0, 0, 0, 0, 0], True)


def error_control_block():
    codes = 0
    for lane in range(8):
        codes |= 0x1E << (7 * lane)
    value = 0x1E | (codes << 8)
    return (value << 2) | CONTROL_HEADER


def control_codes_block(codes):
    """Type 1Eh with the eight 7-bit control codes given, lane 0 first."""
    value = 0x1E
    for lane, code in enumerate(codes):
        value |= (code & 0x7F) << (8 + 7 * lane)
    return (value << 2) | CONTROL_HEADER


def start_block(data):
    """Type 78h: start in lane 0 and seven data bytes."""
    return from_bytes([0x78] + list(data), True)


def start_lane4_block(data):
    """Type 33h: idle in lanes 0 to 3, start in lane 4, three data bytes."""
    return from_bytes([0x33, 0, 0, 0, 0] + list(data), True)


def terminate_block(data):
    """Terminate after len(data) bytes (0 to 7), idle after it."""
    count = len(data)
    return from_bytes([TERMINATE_TYPES[count]] + list(data) + [0] * (7 - count), True)


def form(block):
    """65-bit form: sync header bit 0 then the payload."""
    return (payload(block) << 1) | (block & 1)


def block_from_form(value):
    bit0 = value & 1
    return ((value >> 1) << 2) | ((bit0 ^ 1) << 1) | bit0


class Scrambler:
    """Self-synchronizing 1 + x^39 + x^58 scrambler over data block payloads."""

    def __init__(self, state=0):
        self.state = state          # bit i holds the scrambled bit sent i+1 bits ago

    def scramble(self, block):
        value = payload(block)
        out = 0
        for n in range(64):
            bit = (value >> n) & 1
            bit ^= ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            out |= bit << n
            self.state = ((self.state << 1) | bit) & ((1 << 58) - 1)
        return (out << 2) | header(block)

    def descramble(self, block):
        value = payload(block)
        out = 0
        for n in range(64):
            bit = (value >> n) & 1
            out |= (bit ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)) << n
            self.state = ((self.state << 1) | bit) & ((1 << 58) - 1)
        return (out << 2) | header(block)


def idle_lanes():
    return [IDLE] * 8, [1] * 8


def error_lanes():
    return [ERROR] * 8, [1] * 8


def decode_block(block):
    """Lanes and control flags of one descrambled block."""
    data = payload_bytes(block)
    if not is_control(block):
        return data, [0] * 8
    block_type = data[0]
    if block_type == 0x1E:
        value = payload(block) >> 8
        lanes = []
        for lane in range(8):
            code = (value >> (7 * lane)) & 0x7F
            if code == 0x00:
                lanes.append(IDLE)
            elif code == 0x1E:
                lanes.append(ERROR)
            else:
                return error_lanes()
        return lanes, [1] * 8
    if block_type == 0x78:
        return [START] + data[1:8], [1] + [0] * 7
    if block_type == 0x33:
        return [IDLE] * 4 + [START] + data[5:8], [1] * 5 + [0] * 3
    if block_type in TERMINATE_TYPES:
        lane = TERMINATE_TYPES.index(block_type)
        lanes = data[1:lane + 1] + [TERMINATE] + [IDLE] * (7 - lane)
        control = [0] * lane + [1] * (8 - lane)
        return lanes, control
    return error_lanes()
