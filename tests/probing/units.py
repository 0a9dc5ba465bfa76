# ---------------------------------------------------------------
# units.py : units under probing, their stimulus and output checks
# ---------------------------------------------------------------

import numpy as np

Q = 3329


def to_bits(values, width):
    values = np.asarray(values, dtype=np.int64)
    if values.ndim == 1:
        values = values[:, None]
    shifts = np.arange(width, dtype=np.int64)
    bits = (values[:, :, None] >> shifts) & 1
    return bits.reshape(values.shape[0], -1).astype(np.uint8)


def from_bits(bits, width):
    bits = np.asarray(bits, dtype=np.int64).reshape(bits.shape[0], -1, width)
    return (bits << np.arange(width, dtype=np.int64)).sum(axis=2)


def constant(cycles, value, width=1):
    return to_bits(np.full(cycles, value), width)


def reset_low(cycles, count):
    column = np.ones((cycles, 1), dtype=np.uint8)
    column[:count] = 0
    return column


# ---------------------------------------------------------------
# DOM converter: secret = one value a lane
# ---------------------------------------------------------------

class Converter:
    name = "dom_converter"
    top = "dom_converter"
    clock = "clk"
    samples = 32768
    glitch = True
    secrets = ([0, 0, 1, 2047], [1, 254, 3328, 2048])

    def parse_secret(self, text):
        values = [int(word) for word in text.split(",")]
        if len(values) != 4 or not all(0 <= value < Q for value in values):
            raise ValueError("a converter secret is four values in [0, q-1], one a lane")
        return values

    def stimulus(self, secret, rng, cycles):
        share0 = rng.integers(0, Q, size=(cycles, 4))
        share1 = (np.asarray(secret)[None, :] - share0) % Q
        return {
            "rst_n":     reset_low(cycles, 3),
            "test_mode": constant(cycles, 0),
            "advance":   constant(cycles, 1),
            "in_valid":  constant(cycles, 1),
            "in_share0": to_bits(share0, 12),
            "in_share1": to_bits(share1, 12),
            "fresh":     rng.integers(0, 2, size=(cycles, 196), dtype=np.uint8),
        }

    def check(self, outputs, secret):
        problems = []
        if not outputs["out_valid"].all():
            problems.append("out_valid low after the pipeline filled")
        boolean = from_bits(outputs["out_share0"] ^ outputs["out_share1"], 12)
        for lane in range(4):
            wrong = np.count_nonzero(boolean[:, lane] != secret[lane])
            if wrong:
                problems.append(f"lane {lane}: b0 ^ b1 differs from {secret[lane]} in {wrong} cycles")
        return problems


# ---------------------------------------------------------------
# Butterfly: secret = (a, b), public twiddle and mode
# ---------------------------------------------------------------

class Butterfly:
    name = "butterfly"
    top = "butterfly"
    clock = "clk"
    samples = 16384
    glitch = False
    secrets = ([0, 0], [1, 3328])
    inverse = 0
    twiddle = 1729

    def parse_secret(self, text):
        values = [int(word) for word in text.split(",")]
        if len(values) != 2 or not all(0 <= value < Q for value in values):
            raise ValueError("a butterfly secret is a, b in [0, q-1]")
        return values

    def stimulus(self, secret, rng, cycles):
        a, b = secret
        a_share0 = rng.integers(0, Q, size=cycles)
        b_share0 = rng.integers(0, Q, size=cycles)
        mask_first = to_bits(rng.integers(0, Q, size=cycles), 12)
        mask_second = to_bits(rng.integers(0, Q, size=cycles), 12)
        # The speed grade's butterfly takes each share half's masks on ports
        # of its own, from two copies of one register: both get the same bits.
        return {
            "test_mode":        constant(cycles, 0),
            "enable":           constant(cycles, 1),
            "inverse":          constant(cycles, self.inverse),
            "a_share0":         to_bits(a_share0, 12),
            "b_share0":         to_bits(b_share0, 12),
            "a_share1":         to_bits((a - a_share0) % Q, 12),
            "b_share1":         to_bits((b - b_share0) % Q, 12),
            "twiddle":          constant(cycles, self.twiddle, 12),
            "twiddle_constant": constant(cycles, self.twiddle * 65536 // Q, 16),
            "mask_first":         mask_first,
            "mask_second":        mask_second,
            "mask_first_share0":  mask_first,
            "mask_second_share0": mask_second,
            "mask_first_share1":  mask_first,
            "mask_second_share1": mask_second,
        }

    def expected(self, secret):
        a, b = secret
        w = self.twiddle
        if self.inverse:
            half = (Q + 1) // 2
            return (a + b) * half % Q, w * (b - a) % Q
        return (a + w * b) % Q, (a - w * b) % Q

    def check(self, outputs, secret):
        problems = []
        first, second = self.expected(secret)
        for name, value in (("first", first), ("second", second)):
            share0 = from_bits(outputs[name + "_share0"], 12)[:, 0]
            share1 = from_bits(outputs[name + "_share1"], 12)[:, 0]
            wrong = np.count_nonzero((share0 + share1) % Q != value)
            if wrong:
                problems.append(f"{name}: share sum differs from {value} in {wrong} cycles")
        return problems


class ButterflyInverse(Butterfly):
    name = "butterfly_inverse"
    inverse = 1


UNITS = {unit.name: unit for unit in (Converter(), Butterfly(), ButterflyInverse())}
