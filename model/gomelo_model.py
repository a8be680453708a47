"""Reference model of the Gomelo-RSD decoder, exact to the symbol at the ports."""

from dataclasses import dataclass, field

FIELD_POLY = 0x187
PARITY = 16
FIRST_ROOT = 120
ERASURE_SLOTS = 12
TRIALS = 4
DEFAULT_ERASURES = (0, 4, 8, 12)
MIN_LENGTH = 33
MAX_LENGTH = 255
RELIABILITY_LEVELS = 8
RELEASE_OFFSET = 176
MIN_LAST_SPACING = 226

# Field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]

BETA = EXP[11]
BETA_INV = EXP[255 - 11]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % 255]


def beta_pow(exponent):
    return EXP[(11 * exponent) % 255]


# Dual basis of the CCSDS blue book "TM Synchronization and Channel Coding",
# section 4.3.9: rows of the conventional-to-dual matrix, first row first.
# Bit k of a conventional symbol (coefficient of alpha^k) adds row 7 - k.
DUAL_ROWS = (0x8D, 0xEF, 0xEC, 0x86, 0xFA, 0x99, 0xAF, 0x7B)

TO_DUAL = [0] * 256
TO_CONVENTIONAL = [0] * 256
for _value in range(256):
    _dual = 0
    for _bit in range(8):
        if _value >> _bit & 1:
            _dual ^= DUAL_ROWS[7 - _bit]
    TO_DUAL[_value] = _dual
    TO_CONVENTIONAL[_dual] = _value


def to_dual(symbol):
    return TO_DUAL[symbol]


def to_conventional(symbol):
    return TO_CONVENTIONAL[symbol]


# Polynomials are coefficient lists, lowest degree first

def poly_mul(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        if a == 0:
            continue
        for j, b in enumerate(right):
            product[i + j] ^= gf_mul(a, b)
    return product


def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(poly):
    for degree in range(len(poly) - 1, -1, -1):
        if poly[degree]:
            return degree
    return -1


def generator_polynomial():
    generator = [1]
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY):
        generator = poly_mul(generator, [beta_pow(j), 1])
    return generator


GENERATOR = generator_polynomial()


def release_latency(n):
    return n - n // 8 + RELEASE_OFFSET


L_rx = release_latency


def _check_codeword(symbols, reliabilities, n):
    if not MIN_LENGTH <= n <= MAX_LENGTH:
        raise ValueError(f"codeword length {n} outside {MIN_LENGTH}..{MAX_LENGTH}")
    if len(symbols) != n or len(reliabilities) != n:
        raise ValueError(f"{len(symbols)} symbols and {len(reliabilities)} reliabilities for n = {n}")
    if not all(0 <= value < RELIABILITY_LEVELS for value in reliabilities):
        raise ValueError("reliability outside 0..7")


def encode(info_conventional, n):
    """Systematic codeword in arrival order: n - 16 information symbols, then parity."""
    if not MIN_LENGTH <= n <= MAX_LENGTH:
        raise ValueError(f"codeword length {n} outside {MIN_LENGTH}..{MAX_LENGTH}")
    if len(info_conventional) != n - PARITY:
        raise ValueError(f"{len(info_conventional)} information symbols for n = {n}")

    # Division by g(x), highest degree first
    remainder = [0] * PARITY
    for symbol in info_conventional:
        feedback = symbol ^ remainder[PARITY - 1]
        for degree in range(PARITY - 1, 0, -1):
            remainder[degree] = remainder[degree - 1] ^ gf_mul(feedback, GENERATOR[degree])
        remainder[0] = gf_mul(feedback, GENERATOR[0])

    return list(info_conventional) + remainder[::-1]


def syndromes(received_conventional, n):
    values = []
    for m in range(PARITY):
        root = beta_pow(FIRST_ROOT + m)
        accumulator = 0
        for symbol in received_conventional[:n]:
            accumulator = gf_mul(accumulator, root) ^ symbol
        values.append(accumulator)
    return values


def sort_least_reliable(reliabilities):
    """Arrival indices of the 12 least reliable symbols, as the streaming sorter keeps them."""
    entries = []
    for position, reliability in enumerate(reliabilities):
        if len(entries) == ERASURE_SLOTS and reliability >= entries[-1][0]:
            continue
        slot = len(entries)
        while slot > 0 and entries[slot - 1][0] > reliability:
            slot -= 1
        entries.insert(slot, (reliability, position))
        del entries[ERASURE_SLOTS:]
    return [position for _, position in entries]


def receive_handover(received_conventional, reliabilities, n):
    _check_codeword(received_conventional, reliabilities, n)
    positions = sort_least_reliable(reliabilities)
    return dict(
        syndromes=syndromes(received_conventional, n),
        erasure_q=[beta_pow(-a) for a in positions],
        erasure_positions=positions,
        beta_n1=beta_pow(n - 1),
        beta_inv_n1=beta_pow(-(n - 1)),
        n=n,
    )


@dataclass
class TrialResult:
    erasures: int
    enabled: bool
    fail: bool
    sum: int
    errors: list
    length: int
    degree: int
    roots: int
    root_positions: list
    gamma: list
    locator: list
    evaluator: list


def trial_fails(length, roots, erasures):
    return not (length == roots and 2 * length <= PARITY + erasures)


def erasure_locator(handover, erasures):
    gamma = [1]
    for q in handover["erasure_q"][:erasures]:
        gamma = poly_mul(gamma, [1, gf_mul(handover["beta_n1"], q)])
    return gamma


def berlekamp_massey(syndrome_values, gamma, erasures):
    locator = list(gamma)
    previous = list(gamma)
    length = erasures

    for r in range(erasures + 1, PARITY + 1):
        discrepancy = 0
        for j in range(min(length, len(locator) - 1) + 1):
            index = r - 1 - j
            if 0 <= index < PARITY:
                discrepancy ^= gf_mul(locator[j], syndrome_values[index])

        shifted = [0] + previous
        size = max(len(locator), len(shifted))
        updated = [
            (locator[i] if i < len(locator) else 0)
            ^ gf_mul(discrepancy, shifted[i] if i < len(shifted) else 0)
            for i in range(size)
        ]

        if discrepancy != 0 and 2 * length <= r - 1 + erasures:
            scale = gf_inv(discrepancy)
            previous = [gf_mul(scale, coefficient) for coefficient in locator]
            length = r + erasures - length
        else:
            previous = shifted
        locator = updated

    top = poly_degree(locator)
    return locator[: max(top, 0) + 1], length


def chien_forney(locator, evaluator, n):
    """Error values by arrival index, stepping as the trial hardware does."""
    # Terms are kept as logarithms: term l starts at c_l beta^(-(n-1) l) and
    # gains beta^l per position.
    start = -11 * (n - 1)
    lambda_terms = [(l, (LOG[c] + start * l) % 255) for l, c in enumerate(locator) if c]
    omega_terms = [(l, (LOG[c] + start * l) % 255) for l, c in enumerate(evaluator) if c]
    forney = (-11 * FIRST_ROOT * (n - 1)) % 255
    forney_step = 11 * FIRST_ROOT

    values = []
    root_positions = []
    for a in range(n):
        lambda_value = 0
        lambda_odd = 0
        for l, log_term in lambda_terms:
            term = EXP[log_term]
            lambda_value ^= term
            if l & 1:
                lambda_odd ^= term
        omega_value = 0
        for _, log_term in omega_terms:
            omega_value ^= EXP[log_term]

        # A vanishing odd part means a repeated root, so the trial fails
        # anyway; the value is then defined as zero.
        value = 0
        if lambda_value == 0:
            root_positions.append(a)
            if lambda_odd != 0 and omega_value != 0:
                value = EXP[(forney + LOG[omega_value] - LOG[lambda_odd]) % 255]
        values.append(value)

        lambda_terms = [(l, (log_term + 11 * l) % 255) for l, log_term in lambda_terms]
        omega_terms = [(l, (log_term + 11 * l) % 255) for l, log_term in omega_terms]
        forney = (forney + forney_step) % 255

    return values, root_positions


def run_trial(handover, reliabilities, erasures, enabled=True):
    n = handover["n"]
    erasures = min(erasures, ERASURE_SLOTS)
    syndrome_values = handover["syndromes"]

    gamma = erasure_locator(handover, erasures)
    locator, length = berlekamp_massey(syndrome_values, gamma, erasures)
    evaluator = poly_mul(syndrome_values, locator)[:PARITY]
    errors, root_positions = chien_forney(locator, evaluator, n)

    roots = len(root_positions)
    total = sum(reliabilities[a] for a in range(n) if errors[a]) & 0xFF
    return TrialResult(
        erasures=erasures,
        enabled=enabled,
        fail=trial_fails(length, roots, erasures),
        sum=total,
        errors=errors,
        length=length,
        degree=poly_degree(locator),
        roots=roots,
        root_positions=root_positions,
        gamma=gamma,
        locator=locator,
        evaluator=evaluator,
    )


def trial_decode(received_conventional, reliabilities, n, e):
    handover = receive_handover(received_conventional, reliabilities, n)
    return run_trial(handover, reliabilities, e)


@dataclass
class DecodeResult:
    winner: object
    fail: bool
    output_dual: list
    trials: list
    handover: dict = field(repr=False)


def select_winner(trials):
    candidates = [k for k, trial in enumerate(trials) if trial.enabled and not trial.fail]
    if not candidates:
        return None
    return min(candidates, key=lambda k: (trials[k].sum, k))


def unpack_erasures(register):
    return [register >> (4 * k) & 0xF for k in range(TRIALS)]


def pack_erasures(counts):
    if len(counts) != TRIALS or not all(0 <= count <= 0xF for count in counts):
        raise ValueError(f"erasure counts {counts} do not fit {TRIALS} fields of 4 bits")
    return sum(count << (4 * k) for k, count in enumerate(counts))


# Register reset values
ENABLE_RESET = (1 << TRIALS) - 1
ERASURES_RESET = pack_erasures(DEFAULT_ERASURES)


def gmd_decode(received_dual, reliabilities, n, trial_enable_mask=ENABLE_RESET, erasure_counts=DEFAULT_ERASURES):
    _check_codeword(received_dual, reliabilities, n)
    received = [to_conventional(symbol) for symbol in received_dual]
    handover = receive_handover(received, reliabilities, n)

    trials = [
        run_trial(handover, reliabilities, erasure_counts[k], enabled=bool(trial_enable_mask >> k & 1))
        for k in range(len(erasure_counts))
    ]
    winner = select_winner(trials)

    if winner is None:
        output = list(received_dual)
    else:
        corrections = trials[winner].errors
        output = [to_dual(received[a] ^ corrections[a]) for a in range(n)]
    return DecodeResult(winner=winner, fail=winner is None, output_dual=output, trials=trials, handover=handover)


def admit_codewords(lengths, gaps):
    """Input rule of the rx side: True for each codeword that is accepted."""
    accepted = []
    last = 0
    previous = None
    for n, gap in zip(lengths, gaps):
        last += gap + n
        admitted = previous is None or (
            last - previous[0] >= MIN_LAST_SPACING
            and last + release_latency(n) >= previous[0] + release_latency(previous[1]) + previous[1]
        )
        if admitted:
            previous = (last, n)
        accepted.append(admitted)
    return accepted
