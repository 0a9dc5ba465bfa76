# ---------------------------------------------------------------
# ntt_model.py : reference model of the masked NTT tile
# ---------------------------------------------------------------

from collections import namedtuple

# ---------------------------------------------------------------
# Constants
# ---------------------------------------------------------------

Q                = 3329
ZETA             = 17
HALF             = 1665
N_INVERSE        = 3303
COEFFS           = 256
WORDS            = 128
LAYERS           = 7
GROUPS           = 32
BANKS            = 4
SLOTS            = 8
BANK_WORDS       = 256
TWIDDLE_WORDS    = 256
COEFF_BITS       = 12
COEFF_MASK       = 0xFFF
START_BITS       = 5
MASK_BITS        = 24
MASKS_PER_GROUP  = 8
NUM_BUTTERFLIES  = 4
BUTTERFLY_SIZES  = (2, 4)
LATENCY          = 9
START_OVERHEAD   = 3


# ---------------------------------------------------------------
# FIPS 203 NTT and NTT^-1
# ---------------------------------------------------------------

def bit_reverse_7(value):
    result = 0
    for bit in range(7):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def zeta_power(index):
    return pow(ZETA, bit_reverse_7(index), Q)


def fips_ntt(f):
    f_hat = list(f)
    i = 1
    length = 128
    while length >= 2:
        for start in range(0, COEFFS, 2 * length):
            zeta = zeta_power(i)
            i += 1
            for j in range(start, start + length):
                t = zeta * f_hat[j + length] % Q
                f_hat[j + length] = (f_hat[j] - t) % Q
                f_hat[j] = (f_hat[j] + t) % Q
        length //= 2
    return f_hat


def fips_ntt_inverse(f_hat):
    f = list(f_hat)
    i = 127
    length = 2
    while length <= 128:
        for start in range(0, COEFFS, 2 * length):
            zeta = zeta_power(i)
            i -= 1
            for j in range(start, start + length):
                t = f[j]
                f[j] = (t + f[j + length]) % Q
                f[j + length] = zeta * (f[j + length] - t) % Q
        length *= 2
    return [x * N_INVERSE % Q for x in f]


# ---------------------------------------------------------------
# Word, bank and address map
# ---------------------------------------------------------------

def pack_word(low, high):
    return (high << 16) | low


def unpack_word(word):
    return word & COEFF_MASK, (word >> 16) & COEFF_MASK


def parity(value):
    return bin(value).count("1") & 1


def word_bank(w):
    p_even = parity(w & 0b1010101)
    p_odd = parity(w & 0b0101010)
    return (p_odd << 1) | p_even


def make_bank_table():
    return [word_bank(w) for w in range(WORDS)]


def bank_address(slot, w):
    return (slot << 5) | (w >> 2)


# ---------------------------------------------------------------
# Group walk
# ---------------------------------------------------------------

def partner_bit(layer, inverse):
    return layer if inverse else 6 - layer


def neighbour_bit(m):
    return m + 1 if m < 6 else 5


def group_words(m, g, neighbour=neighbour_bit):
    n = neighbour(m)
    free_bits = [bit for bit in range(6, -1, -1) if bit not in (m, n)]
    base = 0
    for position, bit in enumerate(free_bits):
        if (g >> (4 - position)) & 1:
            base |= 1 << bit
    pair_0 = (base, base | 1 << m)
    pair_1 = (base | 1 << n, base | 1 << n | 1 << m)
    return pair_0, pair_1


def group_order(start):
    return [(start + i) % GROUPS for i in range(GROUPS)]


# ---------------------------------------------------------------
# Twiddle table
# ---------------------------------------------------------------

def twiddle_index(m, w, inverse):
    block = w >> (m + 1)
    if inverse:
        return (128 >> m) - 1 - block
    return (64 >> m) + block


def twiddle_address(m, w, inverse):
    index = twiddle_index(m, w, inverse)
    return 128 + index if inverse else index


def shoup_constant(w):
    return (w << 16) // Q


def twiddle_word(w):
    return (shoup_constant(w) << 16) | w


def split_twiddle_word(word):
    return word & COEFF_MASK, word >> 16


def make_twiddle_table():
    table = []
    for address in range(TWIDDLE_WORDS):
        w = zeta_power(address % 128)
        if address >= 128:
            w = w * HALF % Q
        table.append(twiddle_word(w))
    return table


# ---------------------------------------------------------------
# Issue schedule
# ---------------------------------------------------------------

READ     = "read"
WRITE    = "write"
TWIDDLE  = "twiddle"

# One bank port use. Twiddle reads name bank 0 (A) or 1 (B), and role 0 is
# the top word of the pair, role 1 the bottom word.
Access = namedtuple("Access", "cycle port bank address group pair role word")


def pairs_per_cycle(butterflies):
    if butterflies not in BUTTERFLY_SIZES:
        raise ValueError("NUM_BUTTERFLIES must be 2 or 4, not %r" % (butterflies,))
    return butterflies // 2


def issue_cycles(butterflies):
    return 2 * GROUPS // pairs_per_cycle(butterflies)


def layer_cycles(butterflies):
    return issue_cycles(butterflies) + LATENCY - 1


def transform_cycles(butterflies):
    return LAYERS * layer_cycles(butterflies)


def transform_period(butterflies):
    return transform_cycles(butterflies) + START_OVERHEAD


def layer_schedule(m, start, inverse, butterflies, bank_table, slot=0, first_cycle=0,
                   neighbour=neighbour_bit):
    per_cycle = pairs_per_cycle(butterflies)
    accesses = []
    for position, g in enumerate(group_order(start)):
        for pair, words in enumerate(group_words(m, g, neighbour)):
            read_cycle = first_cycle + (2 * position + pair) // per_cycle
            write_cycle = read_cycle + LATENCY - 1
            twiddle_bank = pair if per_cycle == 2 else 0
            accesses.append(Access(read_cycle, TWIDDLE, twiddle_bank,
                                   twiddle_address(m, words[0], inverse), g, pair, 0, words[0]))
            for role, w in enumerate(words):
                bank = bank_table[w]
                address = bank_address(slot, w)
                accesses.append(Access(read_cycle, READ, bank, address, g, pair, role, w))
                accesses.append(Access(write_cycle, WRITE, bank, address, g, pair, role, w))
    return accesses


def transform_schedule(inverse, starts, butterflies, bank_table, slot=0, schedule=layer_schedule):
    accesses = []
    for layer, start in enumerate(starts):
        accesses += schedule(partner_bit(layer, inverse), start, inverse, butterflies, bank_table,
                             slot, layer * layer_cycles(butterflies))
    return accesses


def accesses_by_cycle(accesses):
    table = {}
    for access in accesses:
        table.setdefault(access.cycle, []).append(access)
    return table


# ---------------------------------------------------------------
# Modular arithmetic of one share
# ---------------------------------------------------------------

def shoup_product(b, w, constant):
    return w * b - ((constant * b) >> 16) * Q


def shoup_multiply(b, w, constant):
    t = shoup_product(b, w, constant)
    if t >= Q:
        t -= Q
    return t


def halve(x):
    if x & 1:
        return (x + Q) >> 1
    return x >> 1


def forward_butterfly(a, b, w, constant):
    product = shoup_multiply(b, w, constant)
    return (a + product) % Q, (a - product) % Q


def inverse_butterfly(a, b, w, constant):
    return halve((a + b) % Q), shoup_multiply((b - a) % Q, w, constant)


def reduce_mask(bits):
    return bits % Q


def refresh(share_0, share_1, mask):
    return (share_0 + mask) % Q, (share_1 - mask) % Q


# ---------------------------------------------------------------
# Inverse with halving butterflies
# ---------------------------------------------------------------

def halving_ntt_inverse(f_hat, twiddle_table):
    f = list(f_hat)
    i = 127
    length = 2
    while length <= 128:
        for start in range(0, COEFFS, 2 * length):
            w, constant = split_twiddle_word(twiddle_table[128 + i])
            i -= 1
            for j in range(start, start + length):
                f[j], f[j + length] = inverse_butterfly(f[j], f[j + length], w, constant)
        length *= 2
    return f


# ---------------------------------------------------------------
# Load and store
# ---------------------------------------------------------------

def load_reduce(share):
    if not 0 <= share <= COEFF_MASK:
        raise ValueError("load share %d is not a 12-bit value" % share)
    if share >= Q:
        share -= Q
    return share


def recombine(share_0, share_1):
    return (share_0 + share_1) % Q


def boolean_pair_ok(b0, b1, x):
    in_range = 0 <= b0 <= COEFF_MASK and 0 <= b1 <= COEFF_MASK
    return in_range and (b0 ^ b1) == x


# ---------------------------------------------------------------
# Coefficient banks of one share
# ---------------------------------------------------------------

class ShareBanks:

    def __init__(self, bank_table):
        self.bank_table = bank_table
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def read(self, slot, w):
        return self.banks[self.bank_table[w]][bank_address(slot, w)]

    def write(self, slot, w, word):
        self.banks[self.bank_table[w]][bank_address(slot, w)] = word

    def read_location(self, bank, address):
        return self.banks[bank][address]

    def write_location(self, bank, address, word):
        self.banks[bank][address] = word


def load_polynomial(banks_0, banks_1, slot, shares_0, shares_1):
    for w in range(WORDS):
        low_0 = load_reduce(shares_0[2 * w])
        high_0 = load_reduce(shares_0[2 * w + 1])
        low_1 = load_reduce(shares_1[2 * w])
        high_1 = load_reduce(shares_1[2 * w + 1])
        banks_0.write(slot, w, pack_word(low_0, high_0))
        banks_1.write(slot, w, pack_word(low_1, high_1))


def store_polynomial(banks_0, banks_1, slot):
    coefficients = []
    for w in range(WORDS):
        low_0, high_0 = unpack_word(banks_0.read(slot, w))
        low_1, high_1 = unpack_word(banks_1.read(slot, w))
        coefficients.append(recombine(low_0, low_1))
        coefficients.append(recombine(high_0, high_1))
    return coefficients


# ---------------------------------------------------------------
# Masked transform in hardware order
# ---------------------------------------------------------------

# Mask k of a group is bits [24k+23:24k] of the group's 192 random bits,
# with k = 4 * word pair + 2 * coefficient half + butterfly output.
def group_masks(bits):
    masks = []
    for k in range(MASKS_PER_GROUP):
        masks.append(reduce_mask((bits >> (MASK_BITS * k)) & ((1 << MASK_BITS) - 1)))
    return masks


def masked_word_pair(top, bottom, twiddle, inverse, masks):
    w, constant = split_twiddle_word(twiddle)
    butterfly = inverse_butterfly if inverse else forward_butterfly
    top_halves = [[0, 0], [0, 0]]
    bottom_halves = [[0, 0], [0, 0]]

    for half in range(2):
        outputs = []
        for share in range(2):
            a = unpack_word(top[share])[half]
            b = unpack_word(bottom[share])[half]
            outputs.append(butterfly(a, b, w, constant))

        top_0, top_1 = refresh(outputs[0][0], outputs[1][0], masks[2 * half])
        bottom_0, bottom_1 = refresh(outputs[0][1], outputs[1][1], masks[2 * half + 1])
        top_halves[0][half] = top_0
        top_halves[1][half] = top_1
        bottom_halves[0][half] = bottom_0
        bottom_halves[1][half] = bottom_1

    new_top = [pack_word(*top_halves[share]) for share in range(2)]
    new_bottom = [pack_word(*bottom_halves[share]) for share in range(2)]
    return new_top, new_bottom


# Accesses run in cycle order, reads ahead of writes in one cycle. A group
# draws its masks at its first access, so the random stream is the same at
# both sizes.
def run_layer(banks_0, banks_1, accesses, inverse, random_bits, twiddle_table):
    masks = {}
    twiddles = {}
    operands = {}
    results = {}
    for access in sorted(accesses, key=lambda access: (access.cycle, access.port == WRITE)):
        key = (access.group, access.pair)
        if access.group not in masks:
            masks[access.group] = group_masks(random_bits(MASK_BITS * MASKS_PER_GROUP))

        if access.port == TWIDDLE:
            twiddles[key] = twiddle_table[access.address]
        elif access.port == READ:
            words = [banks_0.read_location(access.bank, access.address),
                     banks_1.read_location(access.bank, access.address)]
            operands.setdefault(key, [None, None])[access.role] = words
        else:
            if key not in results:
                top, bottom = operands[key]
                pair_masks = masks[access.group][4 * access.pair:4 * access.pair + 4]
                results[key] = masked_word_pair(top, bottom, twiddles[key], inverse, pair_masks)
            words = results[key][access.role]
            banks_0.write_location(access.bank, access.address, words[0])
            banks_1.write_location(access.bank, access.address, words[1])


def masked_transform(banks_0, banks_1, slot, inverse, random_bits, twiddle_table,
                     butterflies=NUM_BUTTERFLIES, schedule=layer_schedule):
    starts = []
    for layer in range(LAYERS):
        m = partner_bit(layer, inverse)
        start = random_bits(START_BITS)
        starts.append(start)
        accesses = schedule(m, start, inverse, butterflies, banks_0.bank_table, slot,
                            layer * layer_cycles(butterflies))
        run_layer(banks_0, banks_1, accesses, inverse, random_bits, twiddle_table)
    return starts


# ---------------------------------------------------------------
# Whole polynomial through the tile
# ---------------------------------------------------------------

def share_split(coefficients, random_bits):
    shares_0 = []
    shares_1 = []
    for x in coefficients:
        share_0 = random_bits(COEFF_BITS)
        share_1 = (x - load_reduce(share_0)) % Q
        if share_1 + Q <= COEFF_MASK and random_bits(1):
            share_1 += Q
        shares_0.append(share_0)
        shares_1.append(share_1)
    return shares_0, shares_1


def tile_banks(coefficients, inverse, random_bits, twiddle_table, bank_table, slot=0,
               butterflies=NUM_BUTTERFLIES, schedule=layer_schedule):
    banks_0 = ShareBanks(bank_table)
    banks_1 = ShareBanks(bank_table)
    shares_0, shares_1 = share_split(coefficients, random_bits)
    load_polynomial(banks_0, banks_1, slot, shares_0, shares_1)
    starts = masked_transform(banks_0, banks_1, slot, inverse, random_bits, twiddle_table,
                              butterflies, schedule)
    return banks_0, banks_1, starts


def tile_transform(coefficients, inverse, random_bits, twiddle_table, bank_table, slot=0,
                   butterflies=NUM_BUTTERFLIES, schedule=layer_schedule):
    banks_0, banks_1, starts = tile_banks(coefficients, inverse, random_bits, twiddle_table,
                                          bank_table, slot, butterflies, schedule)
    return store_polynomial(banks_0, banks_1, slot), starts
