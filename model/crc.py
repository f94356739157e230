# Region CRC-32

POLYNOMIAL = 0xEDB88320
INITIAL = 0xFFFFFFFF
FINAL_XOR = 0xFFFFFFFF


def _table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


TABLE = _table()


def update(state, data):
    for byte in data:
        state = TABLE[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state


def update_pixel(state, red, green, blue):
    return update(state, (red, green, blue))


def crc32(data):
    return update(INITIAL, data) ^ FINAL_XOR
