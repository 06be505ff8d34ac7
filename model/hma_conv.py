from dataclasses import dataclass


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap32(value):
    return value & 0xFFFFFFFF


@dataclass(frozen=True)
class Shape:
    width_blocks: int
    height: int
    in_channels: int
    out_channels: int
    act_base: int = 0
    weight_base: int = 0
    out_base: int = 0

    @classmethod
    def from_registers(cls, shape, base_a, base_o):
        return cls(width_blocks=shape & 0xF,
                   height=(shape >> 8) & 0xFF,
                   in_channels=(shape >> 16) & 0xF,
                   out_channels=(shape >> 20) & 0xF,
                   act_base=base_a & 0x1FF,
                   weight_base=(base_a >> 16) & 0x1FF,
                   out_base=base_o & 0x1FF)

    def registers(self):
        shape = (self.width_blocks | (self.height << 8) | (self.in_channels << 16)
                 | (self.out_channels << 20))
        base_a = self.act_base | (self.weight_base << 16)
        return shape, base_a, self.out_base

    @property
    def width(self):
        return 8 * self.width_blocks

    def act_words(self):
        return self.in_channels * self.height * self.width_blocks

    def weight_words(self):
        return -(-self.out_channels * self.in_channels * 9 // 8)

    def out_words(self):
        return self.out_channels * self.height * self.width_blocks * 4

    def legal(self, columns, slice_words):
        return (1 <= self.width_blocks <= 8
                and self.height >= 1
                and 1 <= self.in_channels <= 8
                and 1 <= self.out_channels <= columns
                and self.act_base * 4 + self.act_words() <= slice_words
                and self.weight_base * 4 + self.weight_words() <= slice_words
                and self.out_base * 4 + self.out_words() <= slice_words)

    def mac_cycles(self):
        """Cycles of the MAC window at eight MACs per column and cycle."""
        return self.width_blocks * self.height * self.in_channels * 9


# CONVOLUTION

def conv3x3(act, weight, shape):
    """out[o][y][x] over act[c][y][x] and weight[o][c][ky][kx], padding one."""
    out = []
    for o in range(shape.out_channels):
        plane = []
        for y in range(shape.height):
            row = []
            for x in range(shape.width):
                total = 0
                for c in range(shape.in_channels):
                    for ky in range(3):
                        yy = y + ky - 1
                        if not 0 <= yy < shape.height:
                            continue
                        for kx in range(3):
                            xx = x + kx - 1
                            if not 0 <= xx < shape.width:
                                continue
                            total += act[c][yy][xx] * weight[o][c][ky][kx]
                row.append(wrap32(total))
            plane.append(row)
        out.append(plane)
    return out


# SLICE LAYOUT (word offsets within the slice)

def act_word(shape, c, y, xb):
    return shape.act_base * 4 + (c * shape.height + y) * shape.width_blocks + xb


def weight_index(shape, o, c, ky, kx):
    return (o * shape.in_channels + c) * 9 + ky * 3 + kx


def out_word(shape, o, y, x):
    return shape.out_base * 4 + (((o * shape.height + y) * shape.width + x) >> 1)


def pack_activations(act, shape):
    words = {}
    for c in range(shape.in_channels):
        for y in range(shape.height):
            for xb in range(shape.width_blocks):
                value = 0
                for k in range(8):
                    value |= (act[c][y][8 * xb + k] & 0xFF) << (8 * k)
                words[act_word(shape, c, y, xb)] = value
    return words


def pack_weights(weight, shape):
    data = bytearray(shape.weight_words() * 8)
    for o in range(shape.out_channels):
        for c in range(shape.in_channels):
            for ky in range(3):
                for kx in range(3):
                    data[weight_index(shape, o, c, ky, kx)] = weight[o][c][ky][kx] & 0xFF
    base = shape.weight_base * 4
    return {base + index: int.from_bytes(data[8 * index:8 * index + 8], "little")
            for index in range(shape.weight_words())}


def pack_results(out, shape):
    words = {}
    for o in range(shape.out_channels):
        for y in range(shape.height):
            for x in range(shape.width):
                word = out_word(shape, o, y, x)
                words[word] = words.get(word, 0) | (out[o][y][x] << (32 * (x & 1)))
    return words


def unpack_operands(words, shape):
    """Activations and weights of one slice, from its 2048 words."""

    def word(offset):
        value = words[offset]
        if value is None:
            raise ValueError(f"operand word {offset} was never written")
        return value

    act = [[[signed8(word(act_word(shape, c, y, x >> 3)) >> (8 * (x & 7)))
             for x in range(shape.width)]
            for y in range(shape.height)]
           for c in range(shape.in_channels)]
    weight = []
    for o in range(shape.out_channels):
        per_out = []
        for c in range(shape.in_channels):
            kernel = []
            for ky in range(3):
                row = []
                for kx in range(3):
                    index = weight_index(shape, o, c, ky, kx)
                    row.append(signed8(word(shape.weight_base * 4 + (index >> 3)) >> (8 * (index & 7))))
                kernel.append(row)
            per_out.append(kernel)
        weight.append(per_out)
    return act, weight


def run_slice(words, shape):
    act, weight = unpack_operands(words, shape)
    return pack_results(conv3x3(act, weight, shape), shape)
