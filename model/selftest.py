#!/usr/bin/env python3
"""Self-test of the reference model."""

import argparse
import pathlib
import random
import re
import sys

import gomelo_model as model
import patterns

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "gomelo_pkg.sv"
LENGTHS = (33, 34, 100, 226, 239, 254, 255)

failures = []


def check(condition, label):
    if not condition:
        failures.append(label)
    return condition


def trace(value):
    total = 0
    square = value
    for _ in range(8):
        total ^= square
        square = model.gf_mul(square, square)
    return total


def corrected(received, trial):
    return [r ^ e for r, e in zip(received, trial.errors)]


def is_codeword(word, n):
    return model.syndromes(word, n) == [0] * model.PARITY


def test_field():
    check(sorted(model.EXP[:255]) == list(range(1, 256)), "alpha is not primitive")
    check(model.BETA == 0xAD and model.BETA_INV == 0x3E, "beta or its inverse")
    check(model.beta_pow(model.FIRST_ROOT) == 0x78, "Forney step beta^120")
    for value in range(1, 256):
        check(model.gf_mul(value, model.gf_inv(value)) == 1, f"inverse of {value:#04x}")
    check(model.gf_pow(model.BETA, 255) == 1 and model.gf_pow(model.BETA, -1) == model.BETA_INV, "gf_pow")


def test_dual_basis():
    for value in range(256):
        check(model.to_conventional(model.to_dual(value)) == value, f"dual round trip of {value:#04x}")
        check(model.to_dual(model.to_conventional(value)) == value, f"conventional round trip of {value:#04x}")

    # Every dual bit must be a trace form Tr(c z), the c forming a geometric
    # sequence. Bit 7 is z0, the first bit sent.
    forms = []
    for bit in range(8):
        matches = [
            c for c in range(1, 256)
            if all((model.to_dual(z) >> bit & 1) == trace(model.gf_mul(c, z)) for z in range(256))
        ]
        if not check(len(matches) == 1, f"dual bit {bit} is not a trace form"):
            return
        forms.append(matches[0])
    ratios = {model.gf_mul(forms[bit + 1], model.gf_inv(forms[bit])) for bit in range(7)}
    check(ratios == {model.gf_pow(2, -117)}, "trace forms are not powers of alpha^117")
    check(forms[7] == 1, "z0 is not Tr(z)")


def test_package_constants():
    text = PACKAGE.read_text()

    def columns(name):
        found = re.search(name + r"\s*=\s*64'h([0-9a-fA-F_]+)", text)
        value = int(found.group(1).replace("_", ""), 16)
        return [value >> (8 * k) & 0xFF for k in range(8)]

    to_dual = columns("TO_DUAL_COLUMNS")
    to_conventional = columns("TO_CONVENTIONAL_COLUMNS")
    check(to_dual == [model.to_dual(1 << k) for k in range(8)], "package TO_DUAL_COLUMNS")
    check(to_conventional == [model.to_conventional(1 << k) for k in range(8)], "package TO_CONVENTIONAL_COLUMNS")
    for name, value in (("FIELD_POLY", model.FIELD_POLY), ("BETA", model.BETA), ("BETA_INV", model.BETA_INV)):
        found = re.search(name + r"\s*=\s*\d+'h([0-9a-fA-F]+)", text)
        check(found is not None and int(found.group(1), 16) == value, f"package {name}")

    # Trial count and ERASURES reset value
    found = re.search(r"int\s+TRIALS\s*=\s*(\d+)", text)
    check(found is not None and int(found.group(1)) == model.TRIALS == len(model.DEFAULT_ERASURES), "package TRIALS")
    found = re.search(r"ERASURES_RESET\s*=\s*16'h([0-9a-fA-F_]+)", text)
    package_reset = int(found.group(1).replace("_", ""), 16) if found else None
    check(package_reset == model.ERASURES_RESET, "package ERASURES_RESET")


def test_encoder(rng):
    check(len(model.GENERATOR) == model.PARITY + 1 and model.GENERATOR[-1] == 1, "generator degree")
    for j in range(model.FIRST_ROOT, model.FIRST_ROOT + model.PARITY):
        check(model.poly_eval(model.GENERATOR, model.beta_pow(j)) == 0, f"generator root beta^{j}")
    for n in LENGTHS:
        for _ in range(4):
            info = [rng.randrange(256) for _ in range(n - model.PARITY)]
            codeword = model.encode(info, n)
            check(len(codeword) == n and codeword[: n - model.PARITY] == info, f"systematic n = {n}")
            check(is_codeword(codeword, n), f"syndromes of a codeword, n = {n}")


def test_clean_words(rng):
    for n in LENGTHS:
        codeword = patterns.random_codeword(rng, n)
        reliabilities = patterns.erasure_profile(rng, n)
        dual = [model.to_dual(s) for s in codeword]
        result = model.gmd_decode(dual, reliabilities, n)
        check(result.winner == 0 and result.output_dual == dual, f"clean word n = {n}")
        check(all(t.sum == 0 and not any(t.errors) for t in result.trials), f"clean word corrections n = {n}")


def test_chien_stepping(rng):
    for n in LENGTHS:
        codeword, received, reliabilities = patterns.erasure_pattern(rng, n, [0, 3, 5], 3)
        trial = model.trial_decode(received, reliabilities, n, 8)
        for a in range(n):
            inverse = model.beta_pow(-(n - 1 - a))
            value = model.poly_eval(trial.locator, inverse)
            check((value == 0) == (a in trial.root_positions), f"root test n = {n}, a = {a}")
            if value == 0:
                odd = [c if l & 1 else 0 for l, c in enumerate(trial.locator)]
                expected = model.gf_mul(
                    model.gf_pow(inverse, model.FIRST_ROOT),
                    model.gf_mul(model.poly_eval(trial.evaluator, inverse), model.gf_inv(model.poly_eval(odd, inverse))),
                )
                check(trial.errors[a] == expected, f"Forney value n = {n}, a = {a}")


def test_correction(rng):
    for erasures in range(16):
        effective = min(erasures, model.ERASURE_SLOTS)
        for errors in range((model.PARITY - effective) // 2 + 1):
            for instance in range(6):
                n = LENGTHS[(erasures + errors + instance) % len(LENGTHS)]
                codeword = patterns.random_codeword(rng, n)
                reliabilities = patterns.erasure_profile(rng, n)
                order = patterns.sorter_order(reliabilities)
                erased = order[:effective]
                others = order[effective:]

                # Edge positions first, so that a = 0 and a = n - 1 are hit
                chosen = rng.sample(erased, rng.randint(0, effective))
                spare = [a for a in (0, n - 1) if a in others]
                outside = (spare + rng.sample([a for a in others if a not in spare], errors))[:errors]
                error_values = patterns.random_errors(rng, chosen + outside)
                received = patterns.apply_errors(codeword, error_values)

                trial = model.trial_decode(received, reliabilities, n, erasures)
                label = f"e = {erasures}, v = {errors}, n = {n}"
                check(not trial.fail, f"trial failed, {label}")
                check(corrected(received, trial) == codeword, f"wrong correction, {label}")
                check(trial.length == effective + errors and trial.roots == trial.length, f"length or roots, {label}")
                expected_sum = sum(reliabilities[a] for a in error_values)
                check(trial.sum == expected_sum, f"reliability sum, {label}")


def test_failure_detection(rng):
    accepted = 0
    for erasures in (0, 4, 8, 12):
        for _ in range(60):
            n = rng.choice(LENGTHS)
            codeword = patterns.random_codeword(rng, n)
            reliabilities = patterns.erasure_profile(rng, n)
            weight = (model.PARITY - erasures) // 2 + 1 + rng.randrange(6)
            positions = rng.sample(range(n), weight)
            received = patterns.apply_errors(codeword, patterns.random_errors(rng, positions))
            trial = model.trial_decode(received, reliabilities, n, erasures)
            if not trial.fail:
                accepted += 1
                check(is_codeword(corrected(received, trial), n), f"accepted a non-codeword, e = {erasures}")
    check(accepted > 0, "no miscorrection seen, the codeword check above is idle")


def test_length_rule(rng):
    codeword, received, reliabilities = patterns.length_degree_case(rng)
    n = len(received)
    trial = model.trial_decode(received, reliabilities, n, 12)
    check((trial.length, trial.degree, trial.roots) == (14, 13, 13), "length-versus-degree case shape")
    check(trial.fail, "length-versus-degree case accepted")
    degree_rule_accepts = trial.degree == trial.roots and 2 * trial.degree <= model.PARITY + 12
    check(degree_rule_accepts and not is_codeword(corrected(received, trial), n), "case does not separate the rules")

    dual = [model.to_dual(s) for s in received]
    result = model.gmd_decode(dual, reliabilities, n)
    check(result.fail and result.winner is None and result.output_dual == dual, "uncorrectable output")


def test_sorter(rng):
    check(model.sort_least_reliable([3] * 40) == list(range(12)), "equal reliabilities keep the first twelve")
    reliabilities = [5] * 40
    reliabilities[30] = 4
    check(model.sort_least_reliable(reliabilities) == [30] + list(range(11)), "strictly lower displaces the last")
    reliabilities = [2] * 12 + [2] * 20 + [1]
    check(model.sort_least_reliable(reliabilities) == [32] + list(range(11)), "later equal never displaces")

    for _ in range(300):
        n = rng.choice(LENGTHS)
        reliabilities = [rng.choice((0, 1, 1, 2, 3, 7)) for _ in range(n)]
        check(model.sort_least_reliable(reliabilities) == patterns.sorter_order(reliabilities)[:12], "sorter order")

    handover = model.receive_handover(*_word_and_profile(rng, 100), 100)
    for q, a in zip(handover["erasure_q"], handover["erasure_positions"]):
        check(model.gf_mul(handover["beta_n1"], q) == model.beta_pow(99 - a), "erasure locator from q")
    check(model.gf_mul(handover["beta_n1"], handover["beta_inv_n1"]) == 1, "beta_n1 and its inverse")

    codeword, received, reliabilities = patterns.sorter_tie_case(rng)
    result = model.gmd_decode([model.to_dual(s) for s in received], reliabilities, len(received))
    check(result.winner == 3 and [model.to_conventional(s) for s in result.output_dual] == codeword, "sorter tie word")


def _word_and_profile(rng, n):
    return patterns.random_codeword(rng, n), patterns.erasure_profile(rng, n)


def test_select(rng):
    def fake(fail, total, enabled=True):
        return model.TrialResult(0, enabled, fail, total, [], 0, 0, 0, [], [], [], [])

    check(model.select_winner([fake(False, 5), fake(False, 5), fake(False, 3), fake(False, 3)]) == 2, "tie to lower index")
    check(model.select_winner([fake(True, 0), fake(False, 9), fake(False, 9, False), fake(False, 12)]) == 1, "failed and disabled trials")
    check(model.select_winner([fake(True, 0), fake(False, 0, False)]) is None, "no trial left")

    received, reliabilities, first = patterns.select_tie_case(rng)
    n = len(received)
    dual = [model.to_dual(s) for s in received]
    counts = list(patterns.SELECT_TIE_ERASURES)
    result = model.gmd_decode(dual, reliabilities, n, 0xF, counts)
    sums = [t.sum for t in result.trials]
    check(len(result.trials) == 4 and not any(t.fail for t in result.trials), "select tie word decoded by four trials")
    check(len(set(sums)) == 1, "select tie word has equal sums")
    finders = [k for k, t in enumerate(result.trials) if corrected(received, t) == first]
    check(finders == [0], "select tie word: trial 0 alone finds the first codeword")
    check(result.winner == 0 and [model.to_conventional(s) for s in result.output_dual] == first, "select tie word")

    result = model.gmd_decode(dual, reliabilities, n, 0xE, counts)
    check(result.winner == 1 and [model.to_conventional(s) for s in result.output_dual] != first, "disabled trial 0")
    check(model.gmd_decode(dual, reliabilities, n, 0x0).fail, "no trial enabled")


def test_erasure_clamp(rng):
    for _ in range(10):
        codeword, received, reliabilities = patterns.erasure_pattern(rng, 255, [0, 2, 7, 9, 11], 2)
        reference = model.trial_decode(received, reliabilities, 255, 12)
        for erasures in (13, 14, 15):
            trial = model.trial_decode(received, reliabilities, 255, erasures)
            check(trial.errors == reference.errors and trial.fail == reference.fail, f"ERASURES field {erasures}")
    check(model.unpack_erasures(0xC840) == [0, 4, 8, 12], "ERASURES fields")
    check(model.ERASURES_RESET == 0xC840 and model.ENABLE_RESET == 0xF, "ERASURES and TRIAL_ENABLE reset values")


def test_input_rule():
    check(model.L_rx(255) == 400 and model.L_rx(33) == 205, "release latency")
    check(model.admit_codewords([255] * 4, [0] * 4) == [True] * 4, "back to back at n = 255")
    check(model.admit_codewords([100] * 3, [0, 126, 125]) == [True, True, False], "226 rx cycles between last symbols")
    check(model.admit_codewords([100] * 3, [0, 50, 10]) == [True, False, True], "rule against the last accepted codeword")
    check(model.admit_codewords([255, 33], [0, 417]) == [True, True], "release rule, exact")
    check(model.admit_codewords([255, 33], [0, 416]) == [True, False], "release rule, one short")


def apply_mutation(name):
    if name == "dual-table":
        model.TO_DUAL[0x01] ^= 0x01
    elif name == "failure-rule":
        run_trial = model.run_trial

        def degree_rule(*args, **kwargs):
            trial = run_trial(*args, **kwargs)
            trial.fail = not (trial.degree == trial.roots and 2 * trial.degree <= model.PARITY + trial.erasures)
            return trial

        model.run_trial = degree_rule
    elif name == "sorter-tie":
        model.sort_least_reliable = lambda reliabilities: sorted(
            range(len(reliabilities)), key=lambda a: (reliabilities[a], -a)
        )[: model.ERASURE_SLOTS]
    elif name == "three-trials":
        # gmd_decode binds its defaults when it is defined, so it is wrapped
        model.TRIALS = 3
        model.DEFAULT_ERASURES = (0, 6, 12)
        model.ENABLE_RESET = 0x7
        model.ERASURES_RESET = 0x0C60
        decode = model.gmd_decode
        model.gmd_decode = lambda dual, reliabilities, n, mask=0x7, counts=(0, 6, 12): decode(
            dual, reliabilities, n, mask, counts
        )
    elif name == "select-tie":
        def last_on_tie(trials):
            candidates = [k for k, t in enumerate(trials) if t.enabled and not t.fail]
            return min(candidates, key=lambda k: (trials[k].sum, -k)) if candidates else None

        model.select_winner = last_on_tie
    else:
        raise SystemExit(f"unknown mutation {name}")


TESTS = (
    ("field", test_field, False),
    ("dual basis", test_dual_basis, False),
    ("package constants", test_package_constants, False),
    ("encoder", test_encoder, True),
    ("clean words", test_clean_words, True),
    ("Chien-Forney stepping", test_chien_stepping, True),
    ("correction for 2v + e <= 16", test_correction, True),
    ("failure detection", test_failure_detection, True),
    ("length-versus-degree rule", test_length_rule, True),
    ("sorter", test_sorter, True),
    ("select", test_select, True),
    ("ERASURES clamp", test_erasure_clamp, True),
    ("input rule", test_input_rule, False),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", choices=("dual-table", "failure-rule", "sorter-tie", "select-tie", "three-trials"))
    args = parser.parse_args()
    if args.mutate:
        apply_mutation(args.mutate)

    total = 0
    for index, (name, test, seeded) in enumerate(TESTS):
        before = len(failures)
        try:
            if seeded:
                test(random.Random(f"selftest-{index}"))
            else:
                test()
        except Exception as error:
            failures.append(f"{type(error).__name__}: {error}")
        found = failures[before:]
        total += len(found)
        print(f"{'ok' if not found else 'FAIL':4}  {name}")
        for label in found[:5]:
            print(f"      {label}")
        if len(found) > 5:
            print(f"      ... {len(found) - 5} more")

    print("PASS" if total == 0 else f"FAIL ({total} checks)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
