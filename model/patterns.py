"""Codewords and error patterns for the self-test and the testbench vectors."""

import gomelo_model as model


def random_codeword(rng, n):
    return model.encode([rng.randrange(256) for _ in range(n - model.PARITY)], n)


def locator_of(position, n):
    return model.beta_pow(n - 1 - position)


def solve(matrix, rhs):
    """Gaussian elimination over GF(2^8); the matrix must be square and regular."""
    size = len(matrix)
    rows = [list(matrix[i]) + [rhs[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = model.gf_inv(rows[column][column])
        rows[column] = [model.gf_mul(scale, value) for value in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [value ^ model.gf_mul(factor, pivot_value) for value, pivot_value in zip(rows[r], rows[column])]
    return [rows[r][size] for r in range(size)]


def syndrome_matrix(positions, n):
    return [
        [model.gf_pow(locator_of(p, n), model.FIRST_ROOT + m) for p in positions]
        for m in range(model.PARITY)
    ]


def errors_for_syndromes(positions, target, n):
    """Error values on 16 positions that produce the given syndromes."""
    return solve(syndrome_matrix(positions, n), target)


def minimum_weight_codeword(positions, n):
    """Weight-17 codeword on the given 17 positions, as {position: value}."""
    first, rest = positions[0], positions[1:]
    column = [model.gf_pow(locator_of(first, n), model.FIRST_ROOT + m) for m in range(model.PARITY)]
    values = solve(syndrome_matrix(rest, n), column)
    word = dict(zip(rest, values))
    word[first] = 1
    return word


def apply_errors(codeword, errors):
    received = list(codeword)
    for position, value in errors.items():
        received[position] ^= value
    return received


def random_errors(rng, positions):
    return {p: rng.randrange(1, 256) for p in positions}


# Reliability profiles

def erasure_profile(rng, n):
    """Twelve positions at reliability 0 or 1 and the rest at 2 or above."""
    reliabilities = [rng.randrange(2, 8) for _ in range(n)]
    for position in rng.sample(range(n), model.ERASURE_SLOTS):
        reliabilities[position] = rng.randrange(2)
    return reliabilities


def sorter_order(reliabilities):
    return sorted(range(len(reliabilities)), key=lambda a: (reliabilities[a], a))


def erasure_pattern(rng, n, sorted_slots, other_errors):
    """Codeword, received word and reliabilities with errors on the given
    sorter slots (0 = least reliable) and on positions of reliability 2 to 4."""
    codeword = random_codeword(rng, n)
    reliabilities = erasure_profile(rng, n)
    order = sorter_order(reliabilities)
    low = order[: model.ERASURE_SLOTS]
    middle = [a for a in order[model.ERASURE_SLOTS :] if reliabilities[a] <= 4]
    positions = [low[slot] for slot in sorted_slots] + rng.sample(middle, other_errors)
    received = apply_errors(codeword, random_errors(rng, positions))
    return codeword, received, reliabilities


def length_degree_case(rng, n=255, attempts=200):
    """Word on which the 12-erasure trial ends with L = 14 but a locator of
    degree 13 and 13 roots, and which no trial with fewer default erasures
    decodes either."""
    fewer = [e for e in model.DEFAULT_ERASURES if e < model.ERASURE_SLOTS]
    for _ in range(attempts):
        codeword = random_codeword(rng, n)
        reliabilities = erasure_profile(rng, n)
        erased = sorter_order(reliabilities)[: model.ERASURE_SLOTS]

        gamma = [1]
        for position in erased:
            gamma = model.poly_mul(gamma, [1, locator_of(position, n)])

        extra = rng.choice([a for a in range(n) if a not in erased])
        a_value = locator_of(extra, n)
        modified = [rng.randrange(256) for _ in range(12)] + [0, 1, a_value, model.gf_mul(a_value, a_value)]

        # S = T / Gamma as a power series mod x^16
        target = []
        for m in range(model.PARITY):
            value = modified[m]
            for j in range(1, min(m, len(gamma) - 1) + 1):
                value ^= model.gf_mul(gamma[j], target[m - j])
            target.append(value)

        positions = rng.sample(range(n), model.PARITY)
        errors = dict(zip(positions, errors_for_syndromes(positions, target, n)))
        received = apply_errors(codeword, {p: v for p, v in errors.items() if v})

        trial = model.trial_decode(received, reliabilities, n, 12)
        if (trial.length, trial.degree, trial.roots) != (14, 13, 13):
            continue
        if all(model.trial_decode(received, reliabilities, n, e).fail for e in fewer):
            return codeword, received, reliabilities
    raise RuntimeError("no length-versus-degree case found")


def sorter_tie_case(rng, n=255):
    """Fourteen positions at reliability 0: the first twelve by arrival are in
    error, plus one reliable error. Only the 12-erasure trial can decode it,
    and only when ties go to the earlier arrival."""
    codeword = random_codeword(rng, n)
    reliabilities = [rng.randrange(2, 8) for _ in range(n)]
    zeros = sorted(rng.sample(range(n), 14))
    for position in zeros:
        reliabilities[position] = 0
    reliable = [a for a in range(n) if a not in zeros]
    positions = zeros[:12] + rng.sample(reliable, 1)
    received = apply_errors(codeword, random_errors(rng, positions))
    return codeword, received, reliabilities


# Erasure counts for the select tie: 15 is taken as 12
SELECT_TIE_ERASURES = (8, 15, 4, 0)


def select_tie_case(rng, n=255):
    """Two codewords at equal reliability sum 8. With SELECT_TIE_ERASURES,
    trial 0 finds the first and trials 1 to 3 the second, so only the tie
    rule picks trial 0. Returns the received word, the reliabilities and
    trial 0's codeword."""
    first = random_codeword(rng, n)
    support = rng.sample(range(n), 17)
    difference = minimum_weight_codeword(support, n)

    # Supports: 8 at reliability 0, 4 at 1, then 3 and 2 reliable positions
    reliabilities = [rng.randrange(4, 8) for _ in range(n)]
    zero, one, near, far = support[:8], support[8:12], support[12:15], support[15:]
    for position in zero:
        reliabilities[position] = 0
    for position in one:
        reliabilities[position] = 1
    for position, value in zip(near, (2, 3, 3)):
        reliabilities[position] = value
    for position in far:
        reliabilities[position] = 2

    received = apply_errors(first, {p: difference[p] for p in zero + near})
    return received, reliabilities, first
