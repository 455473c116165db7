"""Chip-level model"""

from model import dsc, lanes, link, spr

SLICES = 3
PIC_WIDTH = 1536
SLICE_WIDTH = PIC_WIDTH // SLICES
CHUNK_BITS = SLICE_WIDTH * 8
REGISTERS = 112
FILTER_BASE = 0x60
PANEL_BASE = 0x68

TIMING_FIELDS = ("h_sync", "h_back", "h_active", "h_total", "v_sync", "v_back", "v_active", "v_total")
LINE_CLOCKS = lanes.line_beats(SLICE_WIDTH) // 2
RESET_TIMING = dict(zip(TIMING_FIELDS, (8, 16, LINE_CLOCKS, 464 if SLICES == 3 else 348, 4, 24, 1536, 1596)))


def picture_params(height, rate=None):
    """The parameter set for a picture height, with rate-control values changed as rate gives."""
    params = dsc.default_params(pic_height=height, slice_width=SLICE_WIDTH)
    if rate:
        params.update(rate)
        params = dsc.derive(params)
    return params


def config_registers(height, weights, timing, rate=None):
    """The 112 register values for a picture height, filter weights, panel timing and rate control."""
    values = [0] * REGISTERS
    decoder = dsc.registers(picture_params(height, rate))
    for address, value in decoder.items():
        values[address] = value
    red = weights["red"]
    blue = weights["blue"]
    values[FILTER_BASE:FILTER_BASE + 6] = [red[0], red[1], red[2], blue[0], blue[1], blue[2]]
    values[PANEL_BASE:PANEL_BASE + 8] = [timing[field] for field in TIMING_FIELDS]
    return values


def split_slices(picture):
    return [[row[k * SLICE_WIDTH:(k + 1) * SLICE_WIDTH] for row in picture] for k in range(SLICES)]


def encode_picture(picture, rate=None):
    """Encode each slice; return chunks[row][slice] as bit strings of CHUNK_BITS."""
    height = len(picture)
    params = picture_params(height, rate)
    chunk_bytes = params["chunk_bytes"]
    chunks = [[None] * SLICES for _ in range(height)]
    for index, rows in enumerate(split_slices(picture)):
        data = dsc.encode_slice(rows, params)
        for row in range(height):
            piece = data[row * chunk_bytes:(row + 1) * chunk_bytes]
            chunks[row][index] = "".join(format(byte, "08b") for byte in piece)
    return chunks


def decode_picture(chunks, registers):
    """Decode chunks with the parameters that the registers carry, as the engines see them."""
    params = dsc.params_from_registers(registers, slice_width=SLICE_WIDTH)
    height = params["pic_height"]
    slices = []
    for index in range(SLICES):
        data = bytes(int(chunks[row][index][bit:bit + 8], 2)
                     for row in range(height) for bit in range(0, CHUNK_BITS, 8))
        slices.append(dsc.decode_slice(data, params))
    return [sum((slices[index][row] for index in range(SLICES)), []) for row in range(height)]


def chunk_packets(chunks):
    """Host words of every chunk packet, row by row and slice by slice within a row."""
    words = []
    for row in chunks:
        for index, bits in enumerate(row):
            words.extend(link.chunk_packet(index, bits))
    return words


def panel_lines(picture, registers):
    """Expected panel_data words of every line, lane k in [10k+9:10k] and unused lanes at zero."""
    weights = spr.weights_from_registers(registers[FILTER_BASE:FILTER_BASE + 6])
    rendered = spr.render(picture, weights)
    return [lanes.panel_words(row, SLICES) for row in rendered]


def frame(picture, registers):
    """Host words and expected panel lines of one picture under one register set."""
    chunks = encode_picture(picture)
    decoded = decode_picture(chunks, registers)
    return chunk_packets(chunks), panel_lines(decoded, registers)
