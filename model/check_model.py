#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_model.py
# Recompute every test case and compare
# --------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import gen_cases
import ids_model as model


# ====================================================================
# Known values
# ====================================================================

def known_values():
    """Hand-worked results of the arithmetic, as (label, got, expected)."""
    half = 1 << 22
    checks = [
        ("round +1.5",           model.round_dipole(3 * half, 23),                  2),
        ("round -1.5",           model.round_dipole(-3 * half, 23),                 -2),
        ("round +2.5",           model.round_dipole(5 * half, 23),                  3),
        ("round -2.5",           model.round_dipole(-5 * half, 23),                 -3),
        ("round -2.25",          model.round_dipole(-9 * (half >> 1), 23),          -2),
        ("round -2.75",          model.round_dipole(-11 * (half >> 1), 23),         -3),
        ("even +2.5",            model.round_dipole(5 * half, 23, True),            2),
        ("even -2.5",            model.round_dipole(-5 * half, 23, True),           -2),
        ("even +3.5",            model.round_dipole(7 * half, 23, True),            4),
        ("even +2.75",           model.round_dipole(11 * (half >> 1), 23, True),    3),
        ("even -3.5",            model.round_dipole(-7 * half, 23, True),           -4),
        ("even +0.5",            model.round_dipole(half, 23, True),                0),
        ("even -0.5",            model.round_dipole(-half, 23, True),               0),
        ("round high clamp",     model.round_dipole(1 << 43, 23),                   (1 << 20) - 1),
        ("round low clamp",      model.round_dipole(-(1 << 43) - 1, 23),            -(1 << 20)),
        ("sat32 high",           model.saturate(1 << 31, 32),                       (1 << 31) - 1),
        ("sat32 low",            model.saturate(-(1 << 31) - 1, 32),                -(1 << 31)),
        ("change of 2^16",       model.mix((0, 0, 0), (0, 0, 0), (1 << 24, 0, 0), 1 << 15),
                                 ((1 << 16, 0, 0), 1 << 32)),
        ("beyond reach",         model.interpolate([0x7FFF000] * 64, 1 << 35),      0),
        ("deal six pairs",       [len(s) for s in model.deal(list(range(6)))],      [2, 2, 1, 1]),
    ]

    tables = gen_cases.kernel_tables()
    checks.append(("g3 at zero", tables[0] >> 12, 25559))
    checks.append(("g5 at zero", tables[64] >> 12, 0))

    pair = model.encode_slot(3, 7, (100, 0, 0))
    beats = model.pack_beats([pair, model.encode_slot(9, 9, (2, 0, 0)),
                              model.end_slot(5), pair])
    checks.append(("end mark and empty", len(model.read_list(beats)), 1))

    # Iteration limit of zero acts as one
    atoms = [model.Atom(index, (0, 0, 0), 1 << 24, 1 << 15) for index in range(model.ATOMS)]
    atoms[0] = model.Atom(0, (1 << 24, 0, 0), 1 << 24, 1 << 15)
    beats = model.pack_beats([model.encode_slot(0, 1, (2 << 14, 0, 0)), model.end_slot()])
    for limit, count in ((0, 1), (3, 3)):
        result = model.solve(atoms, beats, tables, 1, limit, 0)
        checks.append((f"ITER_LIMIT {limit}", result.iter_count, count))

    # Flags: tied low in A0, any j-side clamp of the solve in B1
    result = model.run_case(gen_cases.CASES / "overflow", "B1")
    checks.append(("B1 flags of overflow", result.flags, [1, 0, 0, 1]))
    result = model.run_case(gen_cases.CASES / "overflow")
    checks.append(("A0 flags of overflow", result.flags, [0, 0, 0, 0]))
    return checks


# ====================================================================
# Comparison
# ====================================================================

def first_difference(expected, actual):
    """Line number and both lines where two texts first differ."""
    expected_lines = expected.splitlines()
    actual_lines = actual.splitlines()
    for number in range(max(len(expected_lines), len(actual_lines))):
        left = expected_lines[number] if number < len(expected_lines) else "<end>"
        right = actual_lines[number] if number < len(actual_lines) else "<end>"
        if left != right:
            return number + 1, left, right
    return None


def compare(folder, name, file_name, expected):
    """List of failure messages for one file."""
    path = folder / name / file_name
    if not path.exists():
        return [f"{name}/{file_name}: missing"]
    difference = first_difference(expected, path.read_text())
    if difference is None:
        return []
    line, left, right = difference
    return [f"{name}/{file_name}: line {line} is {right!r}, model gives {left!r}"]


def main():
    parser = argparse.ArgumentParser(description="Recompute every test case and compare.")
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES, help="folder of the case folders")
    arguments = parser.parse_args()
    failures = []

    # Known values
    for label, got, expected in known_values():
        if got != expected:
            failures.append(f"known value {label}: got {got}, expected {expected}")

    # Regenerated files
    generated = gen_cases.all_files()
    for name, files in generated.items():
        for file_name, text in files.items():
            failures += compare(arguments.cases, name, file_name, text)
    present = {path.name for path in arguments.cases.iterdir() if path.is_dir()}
    b1_results = arguments.cases / gen_cases.B1_EXPECT
    if b1_results.is_dir():
        present |= {f"{gen_cases.B1_EXPECT}/{path.name}" for path in b1_results.iterdir() if path.is_dir()}
    expected = set(generated) | {name.split("/")[0] for name in generated}
    for name in sorted(present - expected):
        failures.append(f"{name}: folder has no generator")

    # Solve from the committed inputs, in the revision of each folder
    for name in generated:
        inputs, revision = gen_cases.source_of(name)
        folder = arguments.cases / inputs
        try:
            result = model.run_case(folder, revision)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: inputs do not solve: {error}")
            continue
        failures += compare(arguments.cases, name, "expect.hex",
                            model.hex_lines(model.expectation(result), model.CONV_BITS))
        failures += compare(arguments.cases, name, "expect_dipoles.hex",
                            model.hex_lines(model.dipole_records(result), model.DIPOLE_BITS))

    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"check_model: {len(generated)} cases, {len(failures)} differences, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
