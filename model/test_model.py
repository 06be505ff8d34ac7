import hma_model as hm
from hma_conv import (Shape, act_word, conv3x3, out_word, pack_activations, pack_weights,
                      run_slice, weight_index)


SRC = (2, 5)
DST = (6, 1)


def head(flit):
    payload = hm.flit_payload(flit)
    return {
        "kind": hm.flit_kind(flit),
        "class": (hm.flit_header(flit) >> hm.PKG["HDR_CLASS_BIT"]) & 1,
        "dst": hm.flit_dst(flit),
        "src": hm.flit_src(flit),
        "opcode": payload & 0xF,
        "tag": (payload >> 8) & 0xFF,
        "status": (payload >> 16) & 0xFF,
        "cause": (payload >> 24) & 0xFF,
        "addr": (payload >> 32) & 0xFFFF,
        "length": (payload >> 64) & 0xFF,
        "rest": payload >> 72,
    }


def send(tile, flits):
    responses = []
    for flit in flits:
        responses += tile.receive(flit)
    return responses


def read(tile, addr, length, tag=1, kind=hm.KIND_SINGLE):
    return send(tile, [hm.request(hm.OP_READ, tag, addr, length, kind, DST, SRC)])


def read_words(tile, addr, length):
    (response,) = read(tile, addr, length)
    words = []
    for flit in response.flits[1:]:
        words += [hm.lane(flit, index) for index in range(hm.LANES)]
    first = addr & 3
    return words[first:first + length]


def filled_tile(addr=0, length=256):
    tile = hm.Tile()
    tile.load_words(addr, [0x1000 + word for word in range(addr, addr + length)])
    return tile


# CONVOLUTION, WORKED BY HAND

HAND_ACT = [[[1, 2, 0, 0, 0, 0, 0, 0],
             [0, 3, 0, 0, 0, 0, 0, -1],
             [0, 0, 0, 0, 0, 0, 0, 2]]]
HAND_WEIGHT = [[[[1, 0, -1],
                 [2, 1, 0],
                 [0, 0, 3]]]]
HAND_SHAPE = Shape(width_blocks=1, height=3, in_channels=1, out_channels=1)


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def test_convolution_by_hand():
    out = conv3x3(HAND_ACT, HAND_WEIGHT, HAND_SHAPE)
    worked = {(0, 0): 10, (0, 1): 4, (0, 2): 4, (0, 6): -3, (1, 1): 4, (1, 2): 8, (1, 6): 6,
              (1, 7): -1, (2, 6): 1, (2, 7): 2}
    for (y, x), value in worked.items():
        assert signed32(out[0][y][x]) == value, (y, x)


def test_convolution_extremes():
    shape = Shape(width_blocks=1, height=3, in_channels=1, out_channels=1)
    act = [[[-128] * 8 for _ in range(3)]]
    weight = [[[[-128] * 3 for _ in range(3)]]]
    out = conv3x3(act, weight, shape)
    assert out[0][1][3] == 9 * 16384
    assert out[0][0][0] == 4 * 16384
    assert out[0][2][7] == 4 * 16384
    assert out[0][0][4] == 6 * 16384
    weight = [[[[127] * 3 for _ in range(3)]]]
    assert signed32(conv3x3(act, weight, shape)[0][1][3]) == -9 * 128 * 127


def test_layout_by_hand():
    shape = Shape(width_blocks=2, height=3, in_channels=2, out_channels=2, act_base=5,
                  weight_base=7, out_base=3)
    assert act_word(shape, 1, 2, 9 >> 3) == 31
    assert act_word(shape, 1, 1, 9 >> 3) == 29
    assert weight_index(shape, 1, 0, 2, 1) == 25
    assert (shape.weight_base * 4 + (25 >> 3), 25 & 7) == (31, 1)
    assert out_word(shape, 1, 2, 5) == 54


def test_slice_run_through_memory():
    shape = Shape(width_blocks=1, height=3, in_channels=1, out_channels=1, act_base=2,
                  weight_base=4, out_base=8)
    words = [None] * hm.SLICE_WORDS
    for offset, value in {**pack_activations(HAND_ACT, shape),
                          **pack_weights(HAND_WEIGHT, shape)}.items():
        words[offset] = value
    assert words[8] == 0x0000000000000201
    assert words[16] == 0x0000000102FF0001
    assert words[17] == 0x03
    results = run_slice(words, shape)
    assert sorted(results) == list(range(32, 44))
    assert results[32] == 10 | (4 << 32)
    assert results[32 + 7] == 6 | (0xFFFFFFFF << 32)


def test_acc_writes_only_results():
    tile = hm.Tile()
    shape = Shape(width_blocks=1, height=3, in_channels=1, out_channels=1, act_base=2,
                  weight_base=4, out_base=8)
    for index in range(hm.SLICES):
        base = index * hm.SLICE_WORDS
        for offset, value in {**pack_activations(HAND_ACT, shape),
                              **pack_weights(HAND_WEIGHT, shape)}.items():
            tile.memory[base + offset] = value
    before = list(tile.memory)
    tile.registers.write(hm.MODE, 1)
    shape_value, base_a, base_o = shape.registers()
    tile.registers.write(hm.SHAPE, shape_value)
    tile.registers.write(hm.BASE_A, base_a)
    tile.registers.write(hm.BASE_O, base_o)
    tile.registers.write(hm.COMMIT, 1)
    tile.registers.settle()
    (done,) = send(tile, [hm.request(hm.OP_ACC, 9, 0, 0, hm.KIND_SINGLE, DST, SRC)])
    fields = head(done.flits[0])
    assert (fields["opcode"], fields["tag"], fields["status"]) == (hm.OP_ACC_DONE, 9, 0)
    assert done.mac_cycles == 27
    changed = [word for word in range(hm.TILE_WORDS) if tile.memory[word] != before[word]]
    assert changed == [index * hm.SLICE_WORDS + word for index in range(hm.SLICES)
                       for word in range(32, 44)]
    assert tile.registers.irq_status == 1


# PACKETS

def test_33_flit_write_at_word_1():
    tile = filled_tile(0, 140)
    words = [0xA000 + index for index in range(128)]
    flits = hm.write_packet(1, words, 3, DST, SRC)
    assert len(flits) == 1 + 33
    responses = send(tile, flits[:33])
    assert responses == []
    (ack,) = send(tile, flits[33:])
    fields = head(ack.flits[0])
    assert (fields["opcode"], fields["addr"], fields["length"]) == (hm.OP_WRITE_ACK, 1, 128)
    assert read_words(tile, 1, 128) == words
    assert read_words(tile, 0, 1) == [0x1000]
    assert read_words(tile, 129, 3) == [0x1000 + 129, 0x1000 + 130, 0x1000 + 131]
    (response,) = read(tile, 1, 128)
    assert len(response.flits) == 34
    assert hm.flit_mask(response.flits[1]) == 0b1110
    assert hm.flit_mask(response.flits[33]) == 0b0001
    assert hm.lane(response.flits[1], 0) == 0


def test_read_sees_only_older_writes():
    tile = filled_tile()
    first = [0x11] * 8
    second = [0x22] * 8
    responses = send(tile, hm.write_packet(40, first, 1, DST, SRC))
    responses += read(tile, 40, 8, tag=2)
    responses += send(tile, hm.write_packet(40, second, 3, DST, SRC))
    responses += read(tile, 40, 8, tag=4)
    reads = [response for response in responses if response.stream == hm.STREAM_READ]
    seen = [[hm.lane(flit, index) for flit in response.flits[1:] for index in range(4)]
            for response in reads]
    assert seen == [first, second]


def test_response_header():
    tile = filled_tile()
    (response,) = read(tile, 6, 3, tag=0x5A)
    fields = [head(flit) for flit in response.flits]
    assert [field["kind"] for field in fields] == [hm.KIND_HEAD, hm.KIND_BODY, hm.KIND_TAIL]
    assert all(field["class"] == 1 for field in fields)
    assert all(field["dst"] == SRC and field["src"] == DST for field in fields)
    assert (fields[0]["opcode"], fields[0]["tag"], fields[0]["addr"], fields[0]["length"]) \
        == (hm.OP_READ_DATA, 0x5A, 6, 3)
    assert [hm.flit_mask(flit) for flit in response.flits] == [0, 0b1100, 0b0001]
    assert hm.lane(response.flits[2], 1) == 0


def test_sparse_write_by_mask_and_range():
    tile = filled_tile()
    words = [0xB000 + index for index in range(6)]
    flits = hm.write_packet(69, words, 1, DST, SRC, masks=[0b1111, 0b1011],
                            junk=[0xDEAD] * 8)
    (ack,) = send(tile, flits)
    assert head(ack.flits[0])["opcode"] == hm.OP_WRITE_ACK
    expected = [0x1000 + word for word in range(64, 80)]
    for word, value in zip(range(69, 75), words):
        if word != 74:
            expected[word - 64] = value
    assert read_words(tile, 64, 16) == expected


def test_request_checks_and_order():
    tile = filled_tile(hm.TILE_WORDS - 8, 8)
    cases = [((hm.TILE_WORDS - 4, 4), None),
             ((hm.TILE_WORDS - 4, 5), hm.CAUSE_RANGE),
             ((hm.TILE_WORDS, 1), hm.CAUSE_RANGE),
             ((0xFFFF, 0), hm.CAUSE_LENGTH),
             ((0, 129), hm.CAUSE_LENGTH),
             ((0xFFF0, 128), hm.CAUSE_RANGE)]
    for (addr, length), cause in cases:
        (response,) = read(tile, addr, length, tag=7)
        fields = head(response.flits[0])
        if cause is None:
            assert fields["opcode"] == hm.OP_READ_DATA
        else:
            assert (fields["opcode"], fields["cause"], fields["status"]) == (hm.OP_ERROR, cause, hm.OP_READ)
            assert (fields["addr"], fields["length"], fields["tag"]) == (addr, length, 7)


def test_unknown_opcode_and_acc_errors():
    tile = hm.Tile()
    (response,) = send(tile, [hm.request(7, 3, 0x1234, 0x56, hm.KIND_SINGLE, DST, SRC)])
    fields = head(response.flits[0])
    assert response.stream == hm.STREAM_OTHER
    assert (fields["cause"], fields["status"], fields["addr"], fields["length"]) == (hm.CAUSE_OPCODE, 7, 0, 0)
    (response,) = send(tile, [hm.request(hm.OP_ACC, 4, 0x99, 0x9, hm.KIND_SINGLE, DST, SRC)])
    fields = head(response.flits[0])
    assert (fields["cause"], fields["addr"], fields["length"]) == (hm.CAUSE_MODE, 0, 0)
    tile.registers.write(hm.MODE, 1)
    tile.registers.write(hm.COMMIT, 1)
    tile.registers.settle()
    (response,) = send(tile, [hm.request(hm.OP_ACC, 5, 0, 0, hm.KIND_SINGLE, DST, SRC)])
    assert head(response.flits[0])["cause"] == hm.CAUSE_SHAPE


def test_early_tail_keeps_received_lines():
    tile = filled_tile()
    flits = hm.write_packet(16, [0xC0 + index for index in range(8)], 2, DST, SRC,
                            kinds=[hm.KIND_TAIL, hm.KIND_TAIL])[:2]
    (error,) = send(tile, flits)
    fields = head(error.flits[0])
    assert (error.stream, fields["cause"], fields["addr"], fields["length"]) == (hm.STREAM_WRITE, hm.CAUSE_SHORT, 16, 8)
    assert read_words(tile, 16, 8) == [0xC0, 0xC1, 0xC2, 0xC3] + [0x1000 + word for word in range(20, 24)]
    assert tile.dropped == 0


def test_head_inside_a_write():
    tile = filled_tile()
    flits = hm.write_packet(32, [0xD0] * 16, 2, DST, SRC)[:3]
    responses = send(tile, flits)
    responses += read(tile, 32, 16, tag=3)
    assert [response.stream for response in responses] == [hm.STREAM_WRITE, hm.STREAM_READ]
    assert head(responses[0].flits[0])["cause"] == hm.CAUSE_SHORT
    assert read_words(tile, 32, 16) == [0xD0] * 8 + [0x1000 + word for word in range(40, 48)]


def test_single_write_is_short():
    tile = filled_tile()
    (error,) = send(tile, [hm.request(hm.OP_WRITE, 1, 8, 4, hm.KIND_SINGLE, DST, SRC)])
    assert head(error.flits[0])["cause"] == hm.CAUSE_SHORT
    assert read_words(tile, 8, 4) == [0x1000 + word for word in range(8, 12)]


def test_dropped_flits():
    tile = filled_tile()
    body = hm.data_flit(hm.KIND_BODY, [1, 2, 3, 4], 0xF, DST, SRC)
    tail = hm.data_flit(hm.KIND_TAIL, [1, 2, 3, 4], 0xF, DST, SRC)
    # surplus after a complete write, packet still open
    flits = hm.write_packet(4, [5] * 4, 1, DST, SRC, kinds=[hm.KIND_BODY])
    assert len(send(tile, flits + [body, tail])) == 1
    assert tile.dropped == 2
    # stray flits with no packet open
    send(tile, [body, tail, tail])
    assert tile.dropped == 5
    # a rejected write's data
    responses = send(tile, [hm.request(hm.OP_WRITE, 2, 0, 0, hm.KIND_HEAD, DST, SRC), body, tail])
    assert head(responses[0].flits[0])["cause"] == hm.CAUSE_LENGTH
    assert tile.dropped == 7
    # body flits of a READ sent as HEAD
    responses = read(tile, 0, 4, kind=hm.KIND_HEAD) + send(tile, [body, tail])
    assert len(responses) == 1 and tile.dropped == 9
    # a normal request is answered afterwards
    assert read_words(tile, 4, 4) == [5] * 4
    tile.core_reset()
    assert tile.dropped == 0


def test_acc_is_a_barrier_in_the_epochs():
    tile = filled_tile(0, hm.TILE_WORDS)
    tile.registers.write(hm.MODE, 1)
    shape = Shape(1, 1, 1, 1, act_base=0, weight_base=1, out_base=2)
    shape_value, base_a, base_o = shape.registers()
    tile.registers.write(hm.SHAPE, shape_value)
    tile.registers.write(hm.BASE_A, base_a)
    tile.registers.write(hm.BASE_O, base_o)
    tile.registers.write(hm.COMMIT, 1)
    tile.registers.settle()
    before = read(tile, 8, 4)[0]
    done = send(tile, [hm.request(hm.OP_ACC, 3, 0, 0, hm.KIND_SINGLE, DST, SRC)])[0]
    after = read(tile, 8, 4)[0]
    assert (before.epoch, done.epoch, after.epoch) == (0, 0, 1)
    assert read_words(tile, 8, 4) != [0x1000 + word for word in range(8, 12)]


# REGISTERS

def test_register_fields_and_commit():
    registers = hm.Registers()
    registers.write(hm.SHAPE, 0xFFFFFFFF)
    registers.write(hm.BASE_A, 0xFFFFFFFF)
    registers.write(hm.BASE_O, 0xFFFFFFFF)
    registers.write(hm.MODE, 0xFFFFFFFF)
    assert [registers.read(offset) for offset in (hm.MODE, hm.SHAPE, hm.BASE_A, hm.BASE_O)] \
        == [0x1, 0x00FFFF0F, 0x01FF01FF, 0x1FF]
    assert registers.core[hm.MODE] == 0 and registers.committed[hm.MODE] == 0
    registers.write(hm.COMMIT, 0xFFFFFFFE)
    assert registers.committed[hm.SHAPE] == 0
    registers.write(hm.COMMIT, 1)
    assert registers.committed[hm.SHAPE] == 0x00FFFF0F and registers.core[hm.SHAPE] == 0
    registers.settle()
    assert registers.core[hm.SHAPE] == 0x00FFFF0F
    registers.write(hm.MODE, 0, size=1)
    assert registers.read(hm.MODE) == 1
    assert registers.read(hm.COMMIT) == 0
    assert registers.read(hm.ID) == hm.COLUMNS | (6 << 8) | (0x484D << 16)
    assert registers.read(0x040) == 0 and registers.read(0xFFC) == 0


def test_interrupt_bits():
    registers = hm.Registers()
    registers.irq_status = 1
    assert registers.irq() == 0
    registers.write(hm.IRQ_ENABLE, 3)
    assert registers.read(hm.IRQ_ENABLE) == 1 and registers.irq() == 1
    registers.write(hm.IRQ_STATUS, 0xFFFFFFFE)
    assert registers.read(hm.IRQ_STATUS) == 1
    registers.write(hm.IRQ_STATUS, 1)
    assert registers.read(hm.IRQ_STATUS) == 0 and registers.irq() == 0


def test_fabric_and_core_reset():
    tile = hm.Tile()
    tile.registers.write(hm.MODE, 1)
    tile.registers.write(hm.COMMIT, 1)
    tile.registers.settle()
    tile.core_reset()
    assert tile.registers.core[hm.MODE] == 1
    tile.fabric_reset()
    assert tile.registers.read(hm.MODE) == 0 and tile.registers.committed[hm.MODE] == 0
    assert tile.registers.core[hm.MODE] == 1
    tile.registers.settle()
    assert tile.registers.core[hm.MODE] == 0


def test_turn_after_core_reset():
    tile = filled_tile()
    assert tile.first_in_tie() == hm.STREAM_READ
    read(tile, 0, 4)
    try:
        tile.first_in_tie()
    except ValueError:
        pass
    else:
        raise AssertionError("the turn is not known after a response")
    tile.core_reset()
    assert tile.first_in_tie() == hm.STREAM_READ


def test_shape_limits():
    columns = hm.COLUMNS
    assert Shape(8, 1, 8, columns).legal(columns, 2048)
    assert not Shape(9, 1, 1, 1).legal(columns, 2048)
    assert not Shape(1, 0, 1, 1).legal(columns, 2048)
    assert not Shape(1, 1, 9, 1).legal(columns, 2048)
    assert not Shape(1, 1, 1, columns + 1).legal(columns, 2048)
    assert Shape(1, 4, 1, 1, act_base=511).legal(columns, 2048)
    assert not Shape(1, 5, 1, 1, act_base=511).legal(columns, 2048)
    assert Shape(1, 1, 3, 1, weight_base=511).legal(columns, 2048)
    assert not Shape(1, 1, 4, 1, weight_base=511).legal(columns, 2048)
    assert Shape(1, 1, 1, 1, out_base=511).legal(columns, 2048)
    assert not Shape(1, 2, 1, 1, out_base=511).legal(columns, 2048)
    assert Shape(1, 2, 1, 1).mac_cycles() == 18


# SCENARIO FILES

def test_scenario_expressions():
    from model_scenarios import evaluate, parse, repeat_values
    assert evaluate("0xB000_0000_0000_0000+(0x0600+4k+i)", {"k": 2, "i": 3}) == 0xB000000000000000 + 0x060B
    assert evaluate("n%256", {"n": 300}) == 44
    assert evaluate("(0x0200+k)&3", {"k": 7}) == 3
    assert list(repeat_values("0x0000, 0x0004", {})) == [0, 4]
    block = parse(["REPEAT k = 0..2", "SEND 0 SINGLE READ tag=k addr=4k len=4", "END", "WAIT_RESP"])
    assert block[0][0] == "REPEAT" and len(block[0][3]) == 1 and block[1][1] == "WAIT_RESP"


def test_sets_an_early_acc_may_use():
    registers = hm.Registers()
    registers.write(hm.MODE, 1)
    registers.write(hm.SHAPE, 0x00110101)
    registers.write(hm.COMMIT, 1)
    assert [candidate[hm.MODE] for candidate in registers.candidates()] == [0, 1]
    registers.settle()
    registers.fabric_reset()
    assert [candidate[hm.MODE] for candidate in registers.candidates()] == [1, 0]
    registers.settle()
    assert registers.candidates() == [hm.reset_set()]
