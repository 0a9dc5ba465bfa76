#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_masking.py : bank shares after the smoke test against the model
# ---------------------------------------------------------------

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import ntt_model as model

# Slot and mode of the smoke test's transforms, in the order they ran
TRANSFORMS   = ((1, False), (3, False), (4, True))
GROUP_BEATS  = model.LAYERS * model.GROUPS


class BeatBits:

    # The model draws the start index, then the group's 192 mask bits.
    # Both come from one beat: bits [196:192] and [191:0].
    def __init__(self, beats):
        self.beats = list(beats)
        self.position = 0
        self.start_pending = None

    def __call__(self, width):
        if width == model.START_BITS:
            self.start_pending = self.beats[self.position]
            return (self.start_pending >> 192) & 0x1F
        if width == model.MASK_BITS * model.MASKS_PER_GROUP:
            beat = self.beats[self.position]
            self.position += 1
            return beat & ((1 << width) - 1)
        raise ValueError("unexpected draw of %d bits" % width)


def main():
    # --fault flips one mask bit of one beat, and the check must then fail
    fault = "--fault" in sys.argv[2:]
    loads = {}
    beats = {}
    banks = {}
    for line in Path(sys.argv[1]).read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "load":
            loads[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "rand":
            beats[int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "bank":
            banks[(int(fields[1]), int(fields[2]))] = (int(fields[3], 16), int(fields[4], 16))

    if fault and 100 in beats:
        beats[100] ^= 1 << 30

    if len(beats) < GROUP_BEATS * len(TRANSFORMS):
        print("only %d randomness beats in the dump" % len(beats))
        print("0 passed, 1 failed")
        return 1

    bank_table = model.make_bank_table()
    twiddles = model.make_twiddle_table()
    failures = 0
    for number, (slot, inverse) in enumerate(TRANSFORMS):
        banks_0 = model.ShareBanks(bank_table)
        banks_1 = model.ShareBanks(bank_table)
        shares_0 = []
        shares_1 = []
        for j in range(64):
            beat = loads[(slot, j)]
            for k in range(4):
                shares_0.append((beat >> (24 * k)) & 0xFFF)
                shares_1.append((beat >> (24 * k + 12)) & 0xFFF)
        model.load_polynomial(banks_0, banks_1, slot, shares_0, shares_1)

        first = GROUP_BEATS * number
        source = BeatBits(beats[first + i] for i in range(GROUP_BEATS))
        model.masked_transform(banks_0, banks_1, slot, inverse, source, twiddles)

        # Recombined values cannot show a mask on the wrong output or a
        # wrong start index; the separate share words can
        wrong = 0
        for w in range(model.WORDS):
            expected = (banks_0.read(slot, w), banks_1.read(slot, w))
            if banks[(slot, w)] != expected:
                if wrong < 4:
                    print("slot %d word %d: banks %08x %08x, model %08x %08x"
                          % (slot, w, banks[(slot, w)][0], banks[(slot, w)][1], expected[0], expected[1]))
                wrong += 1
        print("slot %d %s: %d of %d share word pairs differ from the model"
              % (slot, "INTT" if inverse else "NTT", wrong, model.WORDS))
        failures += wrong != 0

    print("%d passed, %d failed" % (len(TRANSFORMS) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
