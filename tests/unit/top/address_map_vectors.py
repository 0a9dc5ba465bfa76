#!/usr/bin/env python3
# ---------------------------------------------------------------
# address_map_vectors.py : expected group maps from the reference model
# ---------------------------------------------------------------

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import ntt_model as model


def group_map(inverse, partner, group):
    pairs = model.group_words(partner, group)
    words = [pairs[0][0], pairs[0][1], pairs[1][0], pairs[1][1]]
    banks = [model.word_bank(w) for w in words]

    bank_address = 0
    bank_select = 0
    word_bank = 0
    for index, word in enumerate(words):
        bank = banks[index]
        bank_address |= (word >> 2) << (5 * bank)
        bank_select |= index << (2 * bank)
        word_bank |= bank << (2 * index)

    first = model.twiddle_address(partner, words[0], inverse)
    second = model.twiddle_address(partner, words[2], inverse)
    return bank_address, bank_select, word_bank, first, second


def main():
    lines = []
    for inverse in (0, 1):
        for partner in range(model.LAYERS):
            for group in range(model.GROUPS):
                fields = group_map(bool(inverse), partner, group)
                lines.append("%05x_%02x_%02x_%02x_%02x" % fields)
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
