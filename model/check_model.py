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
from concurrent.futures import ThreadPoolExecutor
from fractions import Fraction
from pathlib import Path

# Keep the checkout free of __pycache__ folders.
sys.dont_write_bytecode = True

import numpy as np

import gen_vectors
import ntt_model as model

SEED              = 3329
POLYNOMIALS       = 200
CASES             = Path(__file__).resolve().parent.parent / "tests" / "cases"
FAULTS            = ("bank_map", "twiddle", "neighbour", "mask_width", "pair_bank",
                     "all_bank_writes", "late_write", "one_cycle_group", "size_three", "long_latency")
FAULT_WORKERS     = 4
SIZES             = (2, 4)
PERIOD_BOUNDS     = {4: 300, 2: 600}
LATENCY_LIMIT     = 10
SIZE_POLYNOMIALS  = 6
START_SEQUENCES   = 8


# ---------------------------------------------------------------
# Data under check, with one planted defect on request
# ---------------------------------------------------------------

class Setup:

    def __init__(self, fault):
        self.fault = fault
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
        elif fault == "size_three":
            model.BUTTERFLY_SIZES = (2, 3, 4)
        elif fault == "long_latency":
            model.LATENCY = 12

    def schedule(self, m, start, inverse, butterflies, bank_table, slot=0, first_cycle=0):
        accesses = model.layer_schedule(m, start, inverse, butterflies, bank_table, slot,
                                        first_cycle, self.neighbour)
        if butterflies != 2:
            return accesses

        if self.fault == "pair_bank":
            return take_pair_0_bank(accesses)
        if self.fault == "all_bank_writes":
            return write_all_banks(accesses)
        if self.fault == "late_write":
            return [access._replace(cycle=access.cycle + 1)
                    if access.port == model.WRITE and access.pair == 1 else access
                    for access in accesses]
        if self.fault == "one_cycle_group":
            return [access._replace(cycle=access.cycle - 1) if access.pair == 1 else access
                    for access in accesses]
        return accesses


# Word pair 1's top word goes to the bank of word pair 0's top word, for
# its read and its write.
def take_pair_0_bank(accesses):
    top_banks = {access.group: access.bank for access in accesses
                 if access.port == model.READ and access.pair == 0 and access.role == 0}
    return [access._replace(bank=top_banks[access.group])
            if access.port != model.TWIDDLE and access.pair == 1 and access.role == 0 else access
            for access in accesses]


# Every write-back cycle enables all four banks, as the tile's single
# write enable would. The other pair's banks take this pair's results at
# the other pair's addresses.
def write_all_banks(accesses):
    writes = {(access.group, access.pair, access.role): access
              for access in accesses if access.port == model.WRITE}
    extra = []
    for (group, pair, role), access in writes.items():
        other = writes[(group, 1 - pair, role)]
        extra.append(access._replace(bank=other.bank, address=other.address, word=other.word))
    return accesses + extra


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
            f, False, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS),
            schedule=setup.schedule)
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
            f_hat, True, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS),
            schedule=setup.schedule)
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
        f_hat, _ = model.tile_transform(f, False, rng.getrandbits, setup.twiddle_table, setup.bank_table,
                                        schedule=setup.schedule)
        result, _ = model.tile_transform(
            f_hat, True, rng.getrandbits, setup.twiddle_table, setup.bank_table, rng.randrange(model.SLOTS),
            schedule=setup.schedule)
        if result != f:
            masked_errors += 1
    detail = "%d plain and %d masked round trips of %d fail" % (plain_errors, masked_errors, len(polynomials))
    return plain_errors == 0 and masked_errors == 0, detail


def check_sizes_agree(setup, rng, polynomials):
    bank_mismatches = 0
    start_mismatches = 0
    result_errors = 0
    runs = 0
    for f in polynomials[:SIZE_POLYNOMIALS]:
        for inverse in (False, True):
            seed = rng.getrandbits(64)
            slot = rng.randrange(model.SLOTS)
            outcomes = {}
            for butterflies in SIZES:
                stream = random.Random(seed)
                outcomes[butterflies] = model.tile_banks(
                    f, inverse, stream.getrandbits, setup.twiddle_table, setup.bank_table, slot,
                    butterflies, setup.schedule)
            runs += 1

            banks_2 = [outcomes[2][0].banks, outcomes[2][1].banks]
            banks_4 = [outcomes[4][0].banks, outcomes[4][1].banks]
            if banks_2 != banks_4:
                bank_mismatches += 1
            if outcomes[2][2] != outcomes[4][2]:
                start_mismatches += 1
            expected = model.fips_ntt_inverse(f) if inverse else model.fips_ntt(f)
            for butterflies in SIZES:
                if model.store_polynomial(outcomes[butterflies][0], outcomes[butterflies][1], slot) != expected:
                    result_errors += 1

    passed = bank_mismatches == 0 and start_mismatches == 0 and result_errors == 0
    detail = "%d transforms at 2 and 4 on one stream: %d differ in bank words, %d in starts, %d of %d results wrong" % (
        runs, bank_mismatches, start_mismatches, result_errors, runs * len(SIZES))
    return passed, detail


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
# (g) issue schedule at both sizes
# ---------------------------------------------------------------

# Every partner bit and start index at each size, forward. The inverse
# layer at the same partner bit makes the same bank accesses. The slot
# follows the start index so that every slot is seen.
def layer_schedules(setup):
    for butterflies in SIZES:
        for m in range(model.LAYERS):
            for start in range(model.GROUPS):
                slot = start % model.SLOTS
                accesses = setup.schedule(m, start, False, butterflies, setup.bank_table, slot)
                yield butterflies, m, start, slot, accesses


def size_summary(counts):
    return ", ".join("at %d: %s" % (butterflies, counts[butterflies]) for butterflies in SIZES)


def check_group_banks(setup, rng, polynomials):
    repeated = dict.fromkeys(SIZES, 0)
    overlapping = dict.fromkeys(SIZES, 0)
    misplaced = dict.fromkeys(SIZES, 0)
    sides = 0
    for butterflies, m, start, slot, accesses in layer_schedules(setup):
        per_cycle = model.pairs_per_cycle(butterflies)
        by_group = {}
        for access in accesses:
            if access.port != model.TWIDDLE:
                by_group.setdefault((access.group, access.port), []).append(access)

        for (group, port), used in by_group.items():
            sides += 1
            if len(used) != 4 or len({access.bank for access in used}) != 4:
                repeated[butterflies] += 1

            banks_by_cycle = {}
            for access in used:
                banks_by_cycle.setdefault(access.cycle, []).append(access.bank)
            cycle_banks = [set(banks) for banks in banks_by_cycle.values()]
            if sum(len(banks) for banks in cycle_banks) != len(set().union(*cycle_banks)):
                overlapping[butterflies] += 1

            first = min(access.cycle for access in used)
            if any(access.cycle - first != access.pair // per_cycle for access in used):
                misplaced[butterflies] += 1

    passed = not any(repeated.values()) and not any(overlapping.values()) and not any(misplaced.values())
    detail = "%d group reads and write-backs: repeated bank %s; cycles sharing a bank %s; pair out of its cycle %s" % (
        sides, size_summary(repeated), size_summary(overlapping), size_summary(misplaced))
    return passed, detail


def check_word_coverage(setup, rng, polynomials):
    read_errors = dict.fromkeys(SIZES, 0)
    write_errors = dict.fromkeys(SIZES, 0)
    misrouted = dict.fromkeys(SIZES, 0)
    layers = 0
    for butterflies, m, start, slot, accesses in layer_schedules(setup):
        layers += 1
        locations = {(setup.bank_table[w], model.bank_address(slot, w)) for w in range(model.WORDS)}
        reads = dict.fromkeys(locations, 0)
        writes = dict.fromkeys(locations, 0)
        for access in accesses:
            if access.port == model.TWIDDLE:
                continue
            location = (access.bank, access.address)
            counts = reads if access.port == model.READ else writes
            counts[location] = counts.get(location, 0) + 1

            w = model.group_words(m, access.group, setup.neighbour)[access.pair][access.role]
            if location != (setup.bank_table[w], model.bank_address(slot, w)):
                misrouted[butterflies] += 1

        if len(reads) != model.WORDS or any(count != 1 for count in reads.values()):
            read_errors[butterflies] += 1
        if len(writes) != model.WORDS or any(count != 1 for count in writes.values()):
            write_errors[butterflies] += 1

    passed = not any(read_errors.values()) and not any(write_errors.values()) and not any(misrouted.values())
    detail = "%d layers: not every word read once %s; not every word written once %s; accesses off their word %s" % (
        layers, size_summary(read_errors), size_summary(write_errors), size_summary(misrouted))
    return passed, detail


def check_cycle_ports(setup, rng, polynomials):
    conflicts = dict.fromkeys(SIZES, 0)
    crowded = dict.fromkeys(SIZES, 0)
    latency_errors = dict.fromkeys(SIZES, 0)
    cycles = 0
    for butterflies, m, start, slot, accesses in layer_schedules(setup):
        for cycle, used in model.accesses_by_cycle(accesses).items():
            cycles += 1
            ports = [(access.port, access.bank) for access in used]
            conflicts[butterflies] += len(ports) - len(set(ports))
            pairs = {(access.group, access.pair) for access in used if access.port == model.READ}
            if len(pairs) > model.pairs_per_cycle(butterflies):
                crowded[butterflies] += 1

        read_cycles = {}
        for access in accesses:
            if access.port == model.READ:
                read_cycles[(access.group, access.pair, access.role)] = access.cycle
        for access in accesses:
            if access.port == model.WRITE:
                key = (access.group, access.pair, access.role)
                if key not in read_cycles or access.cycle - read_cycles[key] != model.LATENCY - 1:
                    latency_errors[butterflies] += 1

    passed = not any(conflicts.values()) and not any(crowded.values()) and not any(latency_errors.values())
    detail = "%d cycles: second use of a bank port %s; cycles over their pairs %s; write-backs not L - 1 after the read %s" % (
        cycles, size_summary(conflicts), size_summary(crowded), size_summary(latency_errors))
    return passed, detail


# A location's accesses over a transform must alternate read and write,
# one cycle after another, so that no read meets a write.
def transform_errors(setup, butterflies, inverse, starts):
    accesses = model.transform_schedule(inverse, starts, butterflies, setup.bank_table, 0, setup.schedule)
    length = max(access.cycle for access in accesses) + 1

    by_location = {}
    for access in sorted(accesses, key=lambda access: (access.cycle, access.port == model.WRITE)):
        if access.port != model.TWIDDLE:
            by_location.setdefault((access.bank, access.address), []).append(access)
    hazards = 0
    for sequence in by_location.values():
        ports = [access.port for access in sequence]
        ordered = all(second.cycle > first.cycle for first, second in zip(sequence, sequence[1:]))
        if ports != [model.READ, model.WRITE] * model.LAYERS or not ordered:
            hazards += 1
    return length, hazards


def check_cycle_counts(setup, rng, polynomials):
    layer_errors = dict.fromkeys(SIZES, 0)
    for butterflies, m, start, slot, accesses in layer_schedules(setup):
        read_cycles = sorted({access.cycle for access in accesses if access.port == model.READ})
        last_write = max(access.cycle for access in accesses if access.port == model.WRITE)
        issue = model.issue_cycles(butterflies)
        if read_cycles != list(range(issue)) or last_write + 1 != model.layer_cycles(butterflies):
            layer_errors[butterflies] += 1

    length_errors = dict.fromkeys(SIZES, 0)
    hazards = dict.fromkeys(SIZES, 0)
    bound_errors = []
    figures = []
    for butterflies in SIZES:
        for inverse in (False, True):
            for _ in range(START_SEQUENCES):
                starts = [rng.randrange(model.GROUPS) for _ in range(model.LAYERS)]
                length, location_hazards = transform_errors(setup, butterflies, inverse, starts)
                if length != model.transform_cycles(butterflies):
                    length_errors[butterflies] += 1
                hazards[butterflies] += location_hazards
        period = model.transform_period(butterflies)
        if period > PERIOD_BOUNDS[butterflies]:
            bound_errors.append(butterflies)
        figures.append("at %d: I %d, layer %d, count %d, start to start %d of %d" % (
            butterflies, model.issue_cycles(butterflies), model.layer_cycles(butterflies),
            model.transform_cycles(butterflies), period, PERIOD_BOUNDS[butterflies]))

    passed = (not any(layer_errors.values()) and not any(length_errors.values())
              and not any(hazards.values()) and not bound_errors and model.LATENCY <= LATENCY_LIMIT)
    detail = "%s; L %d of %d; layers off the formula %s; transforms off it %s; locations read before written %s" % (
        "; ".join(figures), model.LATENCY, LATENCY_LIMIT, size_summary(layer_errors), size_summary(length_errors),
        size_summary(hazards))
    if bound_errors:
        detail += "; over the bound at %s" % ", ".join(str(size) for size in bound_errors)
    return passed, detail


def check_size_parameter(setup, rng, polynomials):
    accepted = []
    for butterflies in range(9):
        try:
            model.layer_schedule(0, 0, False, butterflies, setup.bank_table)
            model.transform_period(butterflies)
        except ValueError:
            continue
        accepted.append(butterflies)
    passed = accepted == list(SIZES)
    detail = "NUM_BUTTERFLIES 0 to 8: accepted %s, legal %s" % (
        ", ".join(str(size) for size in accepted) or "none", ", ".join(str(size) for size in SIZES))
    return passed, detail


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
    ("c", "sizes 2 and 4 agree",            check_sizes_agree),
    ("c", "Boolean pair check",             check_boolean_pair),
    ("d", "Shoup multiply",                 check_shoup),
    ("e", "mask distance",                  check_mask),
    ("f", "twiddle file",                   check_twiddle_file),
    ("f", "vector files",                   check_vector_files),
    ("g", "schedule: banks of a group",     check_group_banks),
    ("g", "schedule: word coverage",        check_word_coverage),
    ("g", "schedule: ports in a cycle",     check_cycle_ports),
    ("g", "schedule: cycle counts",         check_cycle_counts),
    ("g", "schedule: size parameter",       check_size_parameter),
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
# code is tested and not only the verdict inside this process. Each run
# takes one thread, so that the parallel runs stay within four threads.
def run_fault(fault, count):
    command = [sys.executable, str(Path(__file__).resolve()), "--fault", fault, "--polynomials", str(count)]
    environment = dict(os.environ)
    for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        environment[variable] = "1"
    return subprocess.run(command, capture_output=True, text=True, env=environment)


def report_fault(fault, finished):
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
    with ThreadPoolExecutor(max_workers=FAULT_WORKERS) as pool:
        runs = [pool.submit(run_fault, fault, options.polynomials) for fault in FAULTS]
        for fault, run in zip(FAULTS, runs):
            if not report_fault(fault, run.result()):
                failures.append("fault " + fault)

    print("model check %s" % ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
