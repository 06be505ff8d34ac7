import copy
import re
from pathlib import Path

from hma_conv import Shape, run_slice


# PACKAGE CONSTANTS

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "hma_pkg.sv"


def read_package(path=PACKAGE_FILE):
    text = path.read_text()
    values = {}
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    radix = {"h": 16, "d": 10, "b": 2}
    for name, base, digits in re.findall(r"\b(\w+)\s*=\s*\d+'([hdb])([0-9a-fA-F_]+)", text):
        values[name] = int(digits.replace("_", ""), radix[base])
    return values


PKG = read_package()

COLUMNS = PKG["COLUMNS"]
SLICES = PKG["SLICES"]
LANES = PKG["LANES"]
TILE_WORDS = PKG["TILE_WORDS"]
SLICE_WORDS = PKG["SLICE_LINES"] * LANES
MAX_WORDS = PKG["MAX_WORDS"]
MAX_DATA_FLITS = PKG["MAX_DATA_FLITS"]
PAYLOAD_W = PKG["PAYLOAD_W"]
WORD_MASK = (1 << PKG["WORD_W"]) - 1

KIND_HEAD = PKG["KIND_HEAD"]
KIND_BODY = PKG["KIND_BODY"]
KIND_TAIL = PKG["KIND_TAIL"]
KIND_SINGLE = PKG["KIND_SINGLE"]

OP_READ = PKG["OP_READ"]
OP_WRITE = PKG["OP_WRITE"]
OP_ACC = PKG["OP_ACC"]
OP_READ_DATA = PKG["OP_READ_DATA"]
OP_WRITE_ACK = PKG["OP_WRITE_ACK"]
OP_ACC_DONE = PKG["OP_ACC_DONE"]
OP_ERROR = PKG["OP_ERROR"]

CAUSE_RANGE = PKG["CAUSE_RANGE"]
CAUSE_LENGTH = PKG["CAUSE_LENGTH"]
CAUSE_OPCODE = PKG["CAUSE_OPCODE"]
CAUSE_MODE = PKG["CAUSE_MODE"]
CAUSE_SHORT = PKG["CAUSE_SHORT"]
CAUSE_SHAPE = PKG["CAUSE_SHAPE"]

# Response streams: reads and writes keep their own order, ACC_DONE is a
# barrier, and errors of ACC or unknown opcodes may leave in any order.
STREAM_READ = 0
STREAM_WRITE = 1
STREAM_OTHER = 2
STREAM_ACC = 3

# Sides of the transmit arbiter: responses to READs, ACCs and unknown opcodes
# against responses to WRITEs
READ_SIDE = (STREAM_READ, STREAM_OTHER, STREAM_ACC)


# FLITS

def make_header(kind, dst, src, cls=0, mask=0, reserved=0):
    return ((kind << PKG["HDR_KIND_LSB"])
            | (cls << PKG["HDR_CLASS_BIT"])
            | (dst[0] << PKG["HDR_DST_X_LSB"])
            | (dst[1] << PKG["HDR_DST_Y_LSB"])
            | (src[0] << PKG["HDR_SRC_X_LSB"])
            | (src[1] << PKG["HDR_SRC_Y_LSB"])
            | (mask << PKG["HDR_MASK_LSB"])
            | reserved)


def make_flit(header, payload):
    return (header << PAYLOAD_W) | payload


def flit_header(flit):
    return flit >> PAYLOAD_W


def flit_payload(flit):
    return flit & ((1 << PAYLOAD_W) - 1)


def flit_kind(flit):
    return (flit_header(flit) >> PKG["HDR_KIND_LSB"]) & 3


def flit_mask(flit):
    return (flit_header(flit) >> PKG["HDR_MASK_LSB"]) & 0xF


def flit_dst(flit):
    header = flit_header(flit)
    return ((header >> PKG["HDR_DST_X_LSB"]) & 7, (header >> PKG["HDR_DST_Y_LSB"]) & 7)


def flit_src(flit):
    header = flit_header(flit)
    return ((header >> PKG["HDR_SRC_X_LSB"]) & 7, (header >> PKG["HDR_SRC_Y_LSB"]) & 7)


def lane(flit, index):
    return (flit >> (64 * index)) & WORD_MASK


def head_payload(opcode, tag=0, addr=0, length=0, status=0, cause=0, extra=0):
    return ((opcode << PKG["PL_OPCODE_LSB"])
            | (tag << PKG["PL_TAG_LSB"])
            | (status << PKG["PL_STATUS_LSB"])
            | (cause << PKG["PL_CAUSE_LSB"])
            | (addr << PKG["PL_ADDR_LSB"])
            | (length << PKG["PL_LEN_LSB"])
            | extra)


def line_count(addr, length):
    return ((addr + length - 1) >> 2) - (addr >> 2) + 1


def range_mask(line, addr, length):
    mask = 0
    for index in range(LANES):
        word = line * LANES + index
        if addr <= word < addr + length:
            mask |= 1 << index
    return mask


def check_access(addr, length):
    if length == 0 or length > MAX_WORDS:
        return CAUSE_LENGTH
    if addr + length > TILE_WORDS:
        return CAUSE_RANGE
    return None


def request(opcode, tag=0, addr=0, length=0, kind=KIND_SINGLE, dst=(0, 0), src=(1, 1), cls=0,
            reserved=0, junk=0):
    """A request head; junk fills payload bits that the tile ignores."""
    ignored = junk & ~((0xF << 0) | (0xFF << 8) | (0xFFFF << 32) | (0xFF << 64))
    payload = head_payload(opcode, tag, addr, length) | (ignored & ((1 << PAYLOAD_W) - 1))
    return make_flit(make_header(kind, dst, src, cls=cls, reserved=reserved), payload)


def data_flit(kind, lanes, mask, dst=(0, 0), src=(1, 1), cls=0, reserved=0):
    payload = 0
    for index, value in enumerate(lanes):
        payload |= (value & WORD_MASK) << (64 * index)
    return make_flit(make_header(kind, dst, src, cls=cls, mask=mask, reserved=reserved), payload)


def write_packet(addr, words, tag=0, dst=(0, 0), src=(1, 1), masks=None, junk=None, kinds=None,
                 cls=0):
    """A WRITE head and its data flits, line aligned, last one TAIL.

    masks overrides the lane masks (default: the lanes inside the range),
    junk gives the values of lanes outside the range.
    """
    length = len(words)
    lines = line_count(addr, length)
    flits = [request(OP_WRITE, tag, addr, length, KIND_HEAD, dst, src, cls=cls)]
    first = addr >> 2
    for k in range(lines):
        line = first + k
        lanes = []
        for index in range(LANES):
            word = line * LANES + index
            if addr <= word < addr + length:
                lanes.append(words[word - addr])
            else:
                lanes.append(junk[k * LANES + index] if junk else 0)
        mask = masks[k] if masks else range_mask(line, addr, length)
        kind = kinds[k] if kinds else (KIND_TAIL if k == lines - 1 else KIND_BODY)
        flits.append(data_flit(kind, lanes, mask, dst, src, cls=cls))
    return flits


class Request:
    def __init__(self, flit):
        payload = flit_payload(flit)
        self.flit = flit
        self.kind = flit_kind(flit)
        self.src = flit_src(flit)
        self.dst = flit_dst(flit)
        self.opcode = (payload >> PKG["PL_OPCODE_LSB"]) & 0xF
        self.tag = (payload >> PKG["PL_TAG_LSB"]) & 0xFF
        self.addr = (payload >> PKG["PL_ADDR_LSB"]) & 0xFFFF
        self.length = (payload >> PKG["PL_LEN_LSB"]) & 0xFF

    def response_header(self, kind, mask=0):
        return make_header(kind, dst=self.src, src=self.dst, cls=1, mask=mask)


class Response:
    def __init__(self, stream, flits, epoch, mac_cycles=None):
        self.stream = stream
        self.flits = flits
        self.epoch = epoch
        self.mac_cycles = mac_cycles
        self.mac_cycles_exact = True

    def __repr__(self):
        opcode = flit_payload(self.flits[0]) & 0xF
        return f"Response(stream={self.stream}, opcode={opcode}, flits={len(self.flits)})"


def error_response(request, cause, epoch):
    if request.opcode in (OP_READ, OP_WRITE):
        stream = STREAM_READ if request.opcode == OP_READ else STREAM_WRITE
        addr, length = request.addr, request.length
    else:
        stream = STREAM_OTHER
        addr, length = 0, 0
    payload = head_payload(OP_ERROR, request.tag, addr, length, status=request.opcode, cause=cause)
    flit = make_flit(request.response_header(KIND_SINGLE), payload)
    return Response(stream, [flit], epoch)


# REGISTERS

MODE = 0x000
SHAPE = 0x004
BASE_A = 0x008
BASE_O = 0x00C
COMMIT = 0x010
STATUS = 0x014
DROPPED = 0x018
IRQ_STATUS = 0x01C
IRQ_ENABLE = 0x020
ID = 0x024

CONFIG_FIELDS = {MODE: 0x00000001, SHAPE: 0x00FFFF0F, BASE_A: 0x01FF01FF, BASE_O: 0x000001FF}
ID_VALUE = COLUMNS | (SLICES << 8) | (0x484D << 16)

STATUS_UPDATE_PENDING = 1 << 0
STATUS_CORE_IN_RESET = 1 << 1
STATUS_CORE_LOADED = 1 << 2
STATUS_ACC_BUSY = 1 << 3


def reset_set():
    return {MODE: 0, SHAPE: 0, BASE_A: 0, BASE_O: 0}


class Registers:
    """Fabric registers with the staged, committed and core copies.

    The core copy follows the committed set once the handshake has settled,
    which the testbench learns by polling STATUS.update_pending.
    """

    def __init__(self):
        self.staged = reset_set()
        self.committed = reset_set()
        self.core = reset_set()
        self.pending = []
        self.irq_status = 0
        self.irq_enable = 0

    def write(self, offset, value, size=2):
        if size != 2:
            return
        if offset in CONFIG_FIELDS:
            self.staged[offset] = value & CONFIG_FIELDS[offset]
        elif offset == COMMIT:
            if value & 1:
                self.committed = dict(self.staged)
                self.pending.append(dict(self.committed))
        elif offset == IRQ_STATUS:
            self.irq_status &= ~value & 1
        elif offset == IRQ_ENABLE:
            self.irq_enable = value & 1

    def read(self, offset, dropped=0, loaded=True):
        if offset in CONFIG_FIELDS:
            return self.staged[offset]
        if offset == STATUS:
            return STATUS_CORE_LOADED if loaded else 0
        if offset == DROPPED:
            return dropped & 0xFFFF
        if offset == IRQ_STATUS:
            return self.irq_status
        if offset == IRQ_ENABLE:
            return self.irq_enable
        if offset == ID:
            return ID_VALUE
        return 0

    def settle(self):
        self.core = dict(self.committed)
        self.pending = []

    def candidates(self):
        """Sets that an ACC may run on before the last push has settled."""
        sets = []
        for candidate in [self.core] + self.pending:
            if candidate not in sets:
                sets.append(dict(candidate))
        return sets

    def irq(self):
        return self.irq_status & self.irq_enable

    def fabric_reset(self):
        self.staged = reset_set()
        self.committed = reset_set()
        self.pending.append(reset_set())
        self.irq_status = 0
        self.irq_enable = 0

    def core_shape(self):
        return Shape.from_registers(self.core[SHAPE], self.core[BASE_A], self.core[BASE_O])


# TILE

class UnknownData(Exception):
    pass


class Tile:
    """Request-level model of the tile: flits in arrival order, responses out.

    Requests take effect in arrival order, which is exact for everything the
    specification fixes: a read sees the writes that arrived before it and
    an ACC is a barrier. Responses carry their stream, so that a checker can
    hold each stream to its order and leave the streams free between them.
    """

    def __init__(self):
        self.memory = [None] * TILE_WORDS
        self.registers = Registers()
        self.dropped = 0
        self.epoch = 0
        self.frame = None
        self.write = None
        self.assume = None
        self.assumed = {}
        self.turn = STREAM_READ

    def copy(self):
        return copy.deepcopy(self)

    # Memory access outside the link, for setting up and checking
    def load_words(self, addr, words):
        for offset, value in enumerate(words):
            self.memory[addr + offset] = value & WORD_MASK

    def words(self, addr, length):
        return self.memory[addr:addr + length]

    def forget(self, addr, length):
        for word in range(addr, addr + length):
            self.memory[word] = None

    def known(self, addr, length):
        return all(value is not None for value in self.memory[addr:addr + length])

    def value(self, word):
        """A stored word; an unwritten one is taken from assume, where set,
        and noted, so that a script can write it first."""
        if self.memory[word] is None and self.assume is not None:
            self.memory[word] = self.assume(word) & WORD_MASK
            self.assumed[word] = self.memory[word]
        if self.memory[word] is None:
            raise UnknownData(f"read of unwritten word {word}")
        return self.memory[word]

    # Flit in, responses out
    def receive(self, flit):
        kind = flit_kind(flit)
        if kind in (KIND_HEAD, KIND_SINGLE):
            responses = self._close_for_head()
            responses += self._head(Request(flit))
        else:
            responses = self._data(flit)
        if responses:
            self.turn = None
        return responses

    def first_in_tie(self):
        """The side (STREAM_READ or STREAM_WRITE) whose response leaves first
        when a response to a WRITE and one to a READ, ACC or unknown opcode
        are ready in the same cycle.

        The sides take turns: the one that did not send the previous response
        goes first, the read side after a core reset. The model does not
        order responses in time, so it knows the turn only from a core reset
        up to the first response.
        """
        if self.turn is None:
            raise ValueError("the turn is known only from a core reset to the first response")
        return self.turn

    def _close_for_head(self):
        responses = []
        if self.frame == "write" and self.write["received"] < self.write["lines"]:
            responses.append(error_response(self.write["request"], CAUSE_SHORT, self.epoch))
        self.frame = None
        self.write = None
        return responses

    def _head(self, request):
        opens = request.kind == KIND_HEAD
        if request.opcode == OP_READ:
            self.frame = "drop" if opens else None
            return [self._read(request)]
        if request.opcode == OP_WRITE:
            cause = check_access(request.addr, request.length)
            if cause is not None:
                self.frame = "drop" if opens else None
                return [error_response(request, cause, self.epoch)]
            if not opens:
                return [error_response(request, CAUSE_SHORT, self.epoch)]
            self.frame = "write"
            self.write = {"request": request, "lines": line_count(request.addr, request.length),
                          "received": 0}
            return []
        self.frame = "drop" if opens else None
        if request.opcode == OP_ACC:
            return [self._acc(request)]
        return [error_response(request, CAUSE_OPCODE, self.epoch)]

    def _data(self, flit):
        kind = flit_kind(flit)
        if self.frame == "write" and self.write["received"] < self.write["lines"]:
            request = self.write["request"]
            line = (request.addr >> 2) + self.write["received"]
            valid = flit_mask(flit) & range_mask(line, request.addr, request.length)
            for index in range(LANES):
                if valid >> index & 1:
                    self.memory[line * LANES + index] = lane(flit, index)
            self.write["received"] += 1
            responses = []
            if self.write["received"] == self.write["lines"]:
                payload = head_payload(OP_WRITE_ACK, request.tag, request.addr, request.length)
                ack = make_flit(request.response_header(KIND_SINGLE), payload)
                responses.append(Response(STREAM_WRITE, [ack], self.epoch))
            elif kind == KIND_TAIL:
                responses.append(error_response(request, CAUSE_SHORT, self.epoch))
            if kind == KIND_TAIL:
                self.frame = None
                self.write = None
            return responses
        self.dropped += 1
        if kind == KIND_TAIL:
            self.frame = None
            self.write = None
        return []

    def _read(self, request):
        cause = check_access(request.addr, request.length)
        if cause is not None:
            return error_response(request, cause, self.epoch)
        payload = head_payload(OP_READ_DATA, request.tag, request.addr, request.length)
        flits = [make_flit(request.response_header(KIND_HEAD), payload)]
        lines = line_count(request.addr, request.length)
        first = request.addr >> 2
        for k in range(lines):
            line = first + k
            mask = range_mask(line, request.addr, request.length)
            data = 0
            for index in range(LANES):
                if mask >> index & 1:
                    data |= self.value(line * LANES + index) << (64 * index)
            kind = KIND_TAIL if k == lines - 1 else KIND_BODY
            flits.append(make_flit(request.response_header(kind, mask), data))
        return Response(STREAM_READ, flits, self.epoch)

    def _acc(self, request):
        core = self.registers.core
        if not core[MODE] & 1:
            return error_response(request, CAUSE_MODE, self.epoch)
        shape = self.registers.core_shape()
        if not shape.legal(COLUMNS, SLICE_WORDS):
            return error_response(request, CAUSE_SHAPE, self.epoch)
        for index in range(SLICES):
            base = index * SLICE_WORDS
            if self.assume is not None:
                for first, count in ((shape.act_base * 4, shape.act_words()),
                                     (shape.weight_base * 4, shape.weight_words())):
                    for word in range(base + first, base + first + count):
                        self.value(word)
            words = self.memory[base:base + SLICE_WORDS]
            try:
                results = run_slice(words, shape)
            except ValueError as fault:
                raise UnknownData(f"slice {index}: {fault}") from fault
            for offset, value in results.items():
                self.memory[base + offset] = value
        payload = head_payload(OP_ACC_DONE, request.tag)
        flit = make_flit(request.response_header(KIND_SINGLE), payload)
        response = Response(STREAM_ACC, [flit], self.epoch, mac_cycles=shape.mac_cycles())
        self.epoch += 1
        self.registers.irq_status = 1
        return response

    # Resets
    def core_reset(self):
        """Core reset alone: framing, counters and the core copy restart.

        The fabric side pushes its committed set again, and an ACC waits for
        it, so the core copy is taken as the committed set.
        """
        self.frame = None
        self.write = None
        self.dropped = 0
        self.turn = STREAM_READ
        self.registers.settle()

    def fabric_reset(self):
        self.registers.fabric_reset()
