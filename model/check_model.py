#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_model.py : self-checks of the NTT reference model
# ---------------------------------------------------------------

import os

# Pin numeric libraries to two threads so that runs repeat exactly.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import argparse
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

# Keep the checkout free of __pycache__ folders.
sys.dont_write_bytecode = True

import numpy as np

import gen_vectors
import ntt_model as model

SEED         = 3329
POLYNOMIALS  = 200
CASES        = Path(__file__).resolve().parent.parent / "tests" / "cases"
FAULTS       = ("bank_map", "twiddle", "neighbour", "mask_width")


# ---------------------------------------------------------------
# Data under check, with one planted defect on request
# ---------------------------------------------------------------

class Setup:

    def __init__(self, fault):
        self.bank_table = model.make_bank_table()
        self.twiddle_table = model.make_twiddle_table()
        self.neighbour = model.neighbour_bit
        self.mask_bits = model.MASK_BITS

        if fault == "bank_map":
            self.bank_table[37] = self.bank_table[36]
        elif fault == "twiddle":
            self.twiddle_table[37] ^= 1
        elif fault == "neighbour":
            self.neighbour = lambda m: m + 2 if m < 5 else model.neighbour_bit(m)
        elif fault == "mask_width":
            self.mask_bits = 16


# ---------------------------------------------------------------
# (a) banks of every group, every layer and start index
# ---------------------------------------------------------------

def check_banks(setup, rng, polynomials):
    conflicts = 0
    coverage_errors = 0
    pair_errors = 0
    for m in range(model.LAYERS):
        for start in range(model.GROUPS):
            counts = [0] * model.WORDS
            for g in model.group_order(start):
                pairs = model.group_words(m, g, setup.neighbour)
                words = [w for pair in pairs for w in pair]
                if len({setup.bank_table[w] for w in words}) != 4:
                    conflicts += 1
                for top, bottom in pairs:
                    if top ^ bottom != 1 << m or top & (1 << m):
                        pair_errors += 1
                for w in words:
                    counts[w] += 1
            if counts != [1] * model.WORDS:
                coverage_errors += 1

    locations = set()
    for slot in range(model.SLOTS):
        for w in range(model.WORDS):
            locations.add((setup.bank_table[w], model.bank_address(slot, w)))
    aliases = model.SLOTS * model.WORDS - len(locations)

    passed = conflicts == 0 and coverage_errors == 0 and pair_errors == 0 and aliases == 0
    detail = "%d groups with a bank conflict, %d layers with bad coverage, %d bad pairs, %d aliased locations" % (
        conflicts, coverage_errors, pair_errors, aliases)
    return passed, detail


# ---------------------------------------------------------------
# (b) seven halvings and the halving inverse
# ---------------------------------------------------------------

def check_halving(setup, rng, polynomials):
    x = 1
    for _ in range(model.LAYERS):
        x = model.halve(x)
    halving_is_linear = all(model.halve(v) == v * model.HALF % model.Q for v in range(model.Q))
    inverse_of_128 = 128 * model.N_INVERSE % model.Q == 1

    mismatches = 0
    for f_hat in polynomials[:50]:
        if model.halving_ntt_inverse(f_hat, setup.twiddle_table) != model.fips_ntt_inverse(f_hat):
            mismatches += 1

    passed = x == model.N_INVERSE and halving_is_linear and inverse_of_128 and mismatches == 0
    detail = "1 halved 7 times = %d, halving matches x * 1665 for all x: %s, %d of 50 inverses differ" % (
        x, halving_is_linear, mismatches)
    return passed, detail


# ---------------------------------------------------------------
# (c) masked transform in hardware order
# ---------------------------------------------------------------

def direct_ntt(f):
    exponents = [(2 * model.bit_reverse_7(i) + 1) * j % 256 for i in range(128) for j in range(128)]
    powers = [pow(model.ZETA, e, model.Q) for e in exponents]
    matrix = np.array(powers, dtype=np.int64).reshape(128, 128)
    coefficients = np.array(f, dtype=np.int64)
    even = matrix @ coefficients[0::2] % model.Q
    odd = matrix @ coefficients[1::2] % model.Q
    f_hat = np.empty(model.COEFFS, dtype=np.int64)
    f_hat[0::2] = even
    f_hat[1::2] = odd
    return [int(v) for v in f_hat]


def check_direct(setup, rng, polynomials):
    mismatches = sum(model.fips_ntt(f) != direct_ntt(f) for f in polynomials[:20])
    return mismatches == 0, "%d of 20 differ from the direct sum over odd powers of zeta" % mismatches


def check_masked_forward(setup, rng, polynomials):
    mismatches = 0
    starts_seen = set()
    for f in polynomials:
        result, starts = model.tile_transform(
            f, False, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS))
        starts_seen.update(starts)
        if result != model.fips_ntt(f):
            mismatches += 1
    detail = "%d of %d differ from the FIPS 203 NTT, %d start indices used" % (
        mismatches, len(polynomials), len(starts_seen))
    return mismatches == 0, detail


def check_masked_inverse(setup, rng, polynomials):
    mismatches = 0
    for f_hat in polynomials:
        result, _ = model.tile_transform(
            f_hat, True, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS))
        if result != model.fips_ntt_inverse(f_hat):
            mismatches += 1
    detail = "%d of %d differ from the FIPS 203 NTT^-1" % (mismatches, len(polynomials))
    return mismatches == 0, detail


def check_round_trip(setup, rng, polynomials):
    plain_errors = 0
    masked_errors = 0
    for f in polynomials:
        if model.fips_ntt_inverse(model.fips_ntt(f)) != f:
            plain_errors += 1
        f_hat, _ = model.tile_transform(f, False, rng.getrandbits, setup.twiddle_table, setup.bank_table)
        result, _ = model.tile_transform(
            f_hat, True, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS))
        if result != f:
            masked_errors += 1
    detail = "%d plain and %d masked round trips of %d fail" % (plain_errors, masked_errors, len(polynomials))
    return plain_errors == 0 and masked_errors == 0, detail


def check_boolean_pair(setup, rng, polynomials):
    errors = 0
    for x in range(model.Q):
        mask = rng.getrandbits(model.COEFF_BITS)
        if not model.boolean_pair_ok(mask, x ^ mask, x):
            errors += 1
        if model.boolean_pair_ok(mask, x ^ mask ^ (1 << rng.randrange(model.COEFF_BITS)), x):
            errors += 1
    return errors == 0, "%d wrong verdicts on good and bit-flipped pairs" % errors


# ---------------------------------------------------------------
# (d) Shoup multiply bound
# ---------------------------------------------------------------

def check_shoup(setup, rng, polynomials):
    b = np.arange(1 << model.COEFF_BITS, dtype=np.int64)
    out_of_range = 0
    wrong = 0
    largest = 0
    for first in range(0, model.Q, 128):
        w = np.arange(first, min(first + 128, model.Q), dtype=np.int64)[:, None]
        constant = (w << 16) // model.Q
        t = w * b - ((constant * b) >> 16) * model.Q
        out_of_range += int(np.count_nonzero((t < 0) | (t >= 2 * model.Q)))
        result = np.where(t >= model.Q, t - model.Q, t)
        wrong += int(np.count_nonzero(result != (w * b) % model.Q))
        largest = max(largest, int(t.max()))
    detail = "w in [0, q-1], b in [0, 4095]: %d out of [0, 2q), %d wrong, largest t %d" % (
        out_of_range, wrong, largest)
    return out_of_range == 0 and wrong == 0, detail


# ---------------------------------------------------------------
# (e) mask distance from uniform
# ---------------------------------------------------------------

def mask_statistical_distance(bits):
    total = 1 << bits
    common = total // model.Q
    extra = total % model.Q
    above = Fraction(common + 1, total) - Fraction(1, model.Q)
    below = Fraction(1, model.Q) - Fraction(common, total)
    return (extra * abs(above) + (model.Q - extra) * abs(below)) / 2


def check_mask(setup, rng, polynomials):
    distance = mask_statistical_distance(setup.mask_bits)
    bound = Fraction(1, 1 << 14)
    detail = "%d-bit mask mod q: distance %s = %.4e, bound 2^-14 = %.4e" % (
        setup.mask_bits, distance, float(distance), float(bound))
    return distance < bound, detail


# ---------------------------------------------------------------
# (f) files on disk
# ---------------------------------------------------------------

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def check_twiddle_file(setup, rng, polynomials):
    on_disk = read_hex(CASES / "twiddle.hex")
    differing = []
    for address, word in enumerate(setup.twiddle_table):
        if address >= len(on_disk) or on_disk[address] != word:
            differing.append(address)
    reserved_bits = sum(word & 0xF000 != 0 for word in setup.twiddle_table)
    passed = len(on_disk) == model.TWIDDLE_WORDS and not differing and reserved_bits == 0
    detail = "%d words on disk, %d differ from a fresh table" % (len(on_disk), len(differing))
    if differing:
        detail += ", first at address %d" % differing[0]
    if reserved_bits:
        detail += ", %d words with bits [15:12] set" % reserved_bits
    return passed, detail


def check_vector_files(setup, rng, polynomials):
    differing = []
    for name, text in sorted(gen_vectors.vector_files(setup.twiddle_table).items()):
        path = CASES / name
        if not path.exists() or path.read_text() != text:
            differing.append(name)
    detail = "%d files differ from a fresh generation%s" % (
        len(differing), (": " + ", ".join(differing)) if differing else "")
    return not differing, detail


# ---------------------------------------------------------------
# Check list
# ---------------------------------------------------------------

CHECKS = (
    ("a", "bank map and group walk",        check_banks),
    ("b", "halving inverse",                check_halving),
    ("c", "FIPS 203 NTT by direct sum",     check_direct),
    ("c", "masked forward transform",       check_masked_forward),
    ("c", "masked inverse transform",       check_masked_inverse),
    ("c", "round trips",                    check_round_trip),
    ("c", "Boolean pair check",             check_boolean_pair),
    ("d", "Shoup multiply",                 check_shoup),
    ("e", "mask distance",                  check_mask),
    ("f", "twiddle file",                   check_twiddle_file),
    ("f", "vector files",                   check_vector_files),
)


def random_polynomials(rng, count):
    polynomials = [
        [0] * model.COEFFS,
        [1] + [0] * (model.COEFFS - 1),
        [model.Q - 1] * model.COEFFS,
    ]
    while len(polynomials) < count + 3:
        polynomials.append([rng.randrange(model.Q) for _ in range(model.COEFFS)])
    return polynomials


def run_checks(fault, count):
    setup = Setup(fault)
    rng = random.Random(SEED)
    polynomials = random_polynomials(rng, count)
    failures = []
    for label, title, check in CHECKS:
        try:
            passed, detail = check(setup, rng, polynomials)
        except Exception as error:
            passed, detail = False, "error: %s: %s" % (type(error).__name__, error)
        print("%s  (%s) %-30s %s" % ("PASS" if passed else "FAIL", label, title, detail), flush=True)
        if not passed:
            failures.append(label)
    return failures


# A planted defect must fail the check in a separate run, so that its exit
# code is tested and not only the verdict inside this process.
def run_fault(fault, count):
    command = [sys.executable, str(Path(__file__).resolve()), "--fault", fault, "--polynomials", str(count)]
    finished = subprocess.run(command, capture_output=True, text=True)
    failed = [line[6:40].strip() for line in finished.stdout.splitlines() if line.startswith("FAIL")]
    crashed = "Traceback" in finished.stderr
    detected = finished.returncode == 1 and failed and not crashed
    detail = "exit %d, failed: %s" % (finished.returncode, "; ".join(failed) if failed else "nothing")
    if crashed:
        detail += ", crashed"
    print("%s  fault %-28s %s" % ("PASS" if detected else "FAIL", fault, detail), flush=True)
    return detected


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the NTT reference model.")
    parser.add_argument("--fault", choices=FAULTS, help="plant one defect and run the checks once")
    parser.add_argument("--polynomials", type=int, default=POLYNOMIALS, help="random polynomials for (c)")
    options = parser.parse_args()

    if options.fault:
        print("planted fault: %s" % options.fault)
        return 1 if run_checks(options.fault, options.polynomials) else 0

    failures = run_checks(None, options.polynomials)

    # Planted defects
    for fault in FAULTS:
        if not run_fault(fault, options.polynomials):
            failures.append("fault " + fault)

    print("model check %s" % ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
