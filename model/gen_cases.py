#!/usr/bin/env python3
# --------------------------------------------------------------------
# gen_cases.py
# Workload and directed test case generator
# --------------------------------------------------------------------

import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import ids_model as model
from ids_model import Atom, Pair, TILES, ATOMS, KNOTS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# ====================================================================
# Workload parameters
# ====================================================================

SEED            = 7505
THOLE_A         = 0.39
DENSITY         = 1 / 11
MIN_SEPARATION  = 1.8
CUTOFF          = 6.6
WORKLOAD_PAIRS  = 12800
ALPHA_RANGE     = (0.5, 2.0)
E0_RANGE        = (0.05, 1.0)
W_RANGE         = (0.75, 0.85)

FIELD_MAX       = (1 << 31) - 1


# ====================================================================
# Number conversion and draws
# ====================================================================

def fixed(x, fraction_bits):
    """Nearest integer to x at the given number of fraction bits."""
    return math.floor(x * (1 << fraction_bits) + 0.5)


# Every draw goes through random() alone, whose sequence Python keeps
# stable across versions, so the committed cases can be recomputed anywhere.
def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def below(rng, count):
    return int(rng.random() * count)


def choose(rng, items):
    return items[below(rng, len(items))]


def direction(rng):
    """Unit vector, uniform over the sphere."""
    z = uniform(rng, -1.0, 1.0)
    phi = uniform(rng, 0.0, 2 * math.pi)
    radius = math.sqrt(1.0 - z * z)
    return (radius * math.cos(phi), radius * math.sin(phi), z)


def random_v(rng, u2_low, u2_high):
    """Scaled displacement with u^2 drawn uniformly from a range."""
    u = math.sqrt(uniform(rng, u2_low, u2_high))
    return tuple(fixed(u * c, 14) for c in direction(rng))


def u2_of(v):
    return v[0] * v[0] + v[1] * v[1] + v[2] * v[2]


# ====================================================================
# Kernel tables
# ====================================================================

def thole(u2):
    """Damped kernels g3 and g5 at u^2, with their limits at zero."""
    if u2 == 0:
        return THOLE_A, 0.0
    u = math.sqrt(u2)
    x = THOLE_A * u2 * u
    lambda3 = -math.expm1(-x)
    lambda5 = lambda3 - x * math.exp(-x)
    return lambda3 / (u2 * u), lambda5 / (u2 * u2 * u)


def kernel_tables():
    """128 table entries: g3 knots 0 to 63, then g5 knots 0 to 63."""
    entries = []
    for kernel in range(2):
        values = [model.saturate(fixed(thole(2 * knot)[kernel], 16), model.VALUE_BITS)
                  for knot in range(KNOTS + 1)]
        for knot in range(KNOTS):
            slope = model.saturate(values[knot + 1] - values[knot], model.SLOPE_BITS)
            entries.append((model.unsigned(values[knot], 16) << 12) | model.unsigned(slope, 12))
    return entries


# ====================================================================
# Workload system
# ====================================================================

@dataclass
class System:
    side: float
    positions: list
    alphas: list
    atoms: list
    pairs: list


def make_system():
    """256 atoms in a periodic box and their 12,800-pair neighbor list."""
    rng = random.Random(SEED)
    side = (ATOMS / DENSITY) ** (1 / 3)

    def separation(a, b):
        d = []
        for c in range(3):
            delta = b[c] - a[c]
            d.append(delta - side * round(delta / side))
        return d

    # Positions with a hard core
    positions = []
    while len(positions) < ATOMS:
        candidate = tuple(side * rng.random() for _ in range(3))
        if all(sum(c * c for c in separation(candidate, p)) >= MIN_SEPARATION ** 2
               for p in positions):
            positions.append(candidate)

    # Atom records
    alphas, atoms = [], []
    for index in range(ATOMS):
        alpha = uniform(rng, *ALPHA_RANGE)
        magnitude = E0_RANGE[0] * (E0_RANGE[1] / E0_RANGE[0]) ** rng.random()
        e0 = tuple(fixed(magnitude * c, 24) for c in direction(rng))
        w = fixed(uniform(rng, *W_RANGE), 15)
        alphas.append(alpha)
        atoms.append(Atom(index, e0, fixed(math.sqrt(alpha), 24), w))

    # Neighbor list, trimmed to its exact length
    near = []
    for i in range(ATOMS):
        for j in range(i + 1, ATOMS):
            d = separation(positions[i], positions[j])
            r = math.sqrt(sum(c * c for c in d))
            if r < CUTOFF:
                near.append((r, i, j, d))
    if len(near) < WORKLOAD_PAIRS:
        raise RuntimeError(f"cutoff {CUTOFF} gives only {len(near)} pairs")
    near.sort()
    kept = sorted(near[:WORKLOAD_PAIRS], key=lambda item: (item[1], item[2]))

    pairs = []
    for _, i, j, d in kept:
        scale = (alphas[i] * alphas[j]) ** (1 / 6)
        v = tuple(fixed(c / scale, 14) for c in d)
        assert u2_of(v) < model.REACH
        pairs.append(Pair(i, j, v))
    return System(side, positions, alphas, atoms, pairs)


def sample_pairs(pairs, count, seed):
    """Ordered random subset of a list (selection sampling)."""
    rng = random.Random(seed)
    chosen = []
    for number, pair in enumerate(pairs):
        if rng.random() * (len(pairs) - number) < count - len(chosen):
            chosen.append(pair)
    return chosen


def with_e0(atoms, changes):
    """Copy of the atoms with some E0' values replaced."""
    return [Atom(a.index, changes.get(a.index, a.e0), a.sqrt_alpha, a.w) for a in atoms]


# ====================================================================
# Cases
# ====================================================================

@dataclass
class Case:
    name: str
    atoms: list
    slots: list
    pair_count: int
    iter_limit: int
    tol: int


def slots_of(pairs):
    return [model.encode_slot(p.i, p.j, p.v) for p in pairs]


def run(case, tables, **options):
    return model.solve(case.atoms, model.pack_beats(case.slots), tables,
                       case.pair_count, case.iter_limit, case.tol, **options)


def workload_case(system):
    slots = slots_of(system.pairs) + [model.end_slot()]
    return Case("workload", system.atoms, slots, WORKLOAD_PAIRS, 2, 0)


def small_cases(system, tables):
    pairs = sample_pairs(system.pairs, 400, SEED + 1)
    slots = slots_of(pairs) + [model.end_slot()]
    count = len(pairs)
    cases = [Case("small", system.atoms, slots, count, 2, 0),
             Case("count_short", system.atoms, slots, count - 1, 2, 0),
             Case("count_long", system.atoms, slots, count + 1, 2, 0)]

    # Converge exactly at the tolerance, in the third iteration
    probe = run(Case("converge", system.atoms, slots, count, 8, 0), tables)
    convs = [step.conv for step in probe.iterations]
    tol = convs[2]
    assert convs[0] > tol and convs[1] > tol
    cases.append(Case("converge", system.atoms, slots, count, 8, tol))
    return cases


def odd_case(system):
    """Odd pair count, assorted empty slots, end mark in slot 1, atoms out of order."""
    pairs = sample_pairs(system.pairs, 301, SEED + 2)
    empties = [model.encode_slot(0, 0, (0, 0, 0)),
               model.encode_slot(37, 37, (5, 0, 0)),
               model.encode_slot(255, 255, (-1, 0, 0)),
               model.encode_slot(12, 12, (0, 1, 0)),
               model.encode_slot(90, 90, (2, 0, 0)),
               model.encode_slot(0, 0, (0, 0, 1))]
    slots = slots_of(pairs)

    # Whole empty beat at slot 40, single empties elsewhere
    for position, empty in zip((40, 41, 97, 150, 233, 288), empties):
        slots.insert(position, empty)
    slots.append(model.end_slot(0x5A))
    assert len(slots) % 2 == 0 and len(pairs) % 2 == 1

    rng = random.Random(SEED + 3)
    order = list(system.atoms)
    for n in range(len(order) - 1, 0, -1):
        m = below(rng, n + 1)
        order[n], order[m] = order[m], order[n]
    return Case("odd", order, slots, len(pairs), 2, 0)


def end_slot0_case(system, tables):
    """End mark in slot 0, with a real-looking record after it that must be ignored."""
    pairs = sample_pairs(system.pairs, 250, SEED + 4)
    ignored = Pair(pairs[-1].i, pairs[-1].i ^ 1, (fixed(1.5, 14), fixed(0.5, 14), 0))
    slots = slots_of(pairs) + [model.end_slot(), model.encode_slot(ignored.i, ignored.j, ignored.v)]
    case = Case("end_slot0", system.atoms, slots, len(pairs), 2, 0)

    dealt = Case("dealt", system.atoms, slots_of(pairs + [ignored]) + [model.end_slot()],
                 len(pairs) + 1, 2, 0)
    assert run(case, tables).dipoles != run(dealt, tables).dipoles
    return case


def forward_case(system):
    """Same j, both halves of a bank entry and flush-meets-j within each tile."""
    rng = random.Random(SEED + 5)
    steps = 75
    history = [[] for _ in range(TILES)]
    seen = [dict() for _ in range(TILES)]
    pairs = []
    i = 2

    for step in range(steps):
        if step:
            i += choose(rng, (0, 0, 1, 1, 2, 3))
        last = step == steps - 1
        for tile in range(TILES):
            past = history[tile]
            options = ["random"]
            if past:
                options += ["repeat", "partner"]
            if len(past) >= 2:
                options += ["gap"]
            if past and past[-1][0] != i:
                options += ["flush", "flush", "flush_partner", "flush_partner"]
            pattern = "end_partner" if last else choose(rng, options)

            if pattern == "repeat":
                j = past[-1][1]
            elif pattern == "partner":
                j = past[-1][1] ^ 1
            elif pattern == "gap":
                j = past[-2][1]
            elif pattern == "flush":
                j = past[-1][0]
            elif pattern == "flush_partner":
                j = past[-1][0] ^ 1
            elif pattern == "end_partner":
                j = i ^ 1
            else:
                j = i
            while j == i:
                pattern = "random"
                j = below(rng, ATOMS)

            # A few pairs beyond the tables' reach
            if rng.random() < 0.03:
                v = random_v(rng, 130.0, 180.0)
            else:
                v = random_v(rng, 1.0, 40.0)
            past.append((i, j))
            seen[tile][pattern] = seen[tile].get(pattern, 0) + 1
            pairs.append(Pair(i, j, v))

    for tile in range(TILES):
        for pattern in ("repeat", "partner", "gap", "flush", "flush_partner"):
            assert seen[tile].get(pattern, 0) >= 3, (tile, pattern)
    return Case("forward", system.atoms, slots_of(pairs) + [model.end_slot()], len(pairs), 2, 0)


def overflow_case(system, tables):
    """Saturating j-side, i-side, flush and gather sums in one iteration."""
    g3_table, g5_table = tables[:KNOTS], tables[KNOTS:]
    zero = (0, 0, 0)

    def field(nu_x, v):
        return model.pair_fields(v, (nu_x, 0, 0), zero, g3_table, g5_table)[1]

    strong = fixed(15.0, 16)
    target, gather_target, negative_target = 200, 220, 230
    v_along = (fixed(2.0, 14), 0, 0)
    v_across = (0, fixed(1.2, 14), 0)
    v_far = (fixed(12.0, 14), 0, 0)
    x = field(strong, v_along)[0]

    # Tile 1 and 2 geometry: each tile stays below full scale, their sum does not
    v_gather = None
    for tenth in range(20, 60):
        candidate = (fixed(tenth / 10, 14), 0, 0)
        if 0.55 * x < field(strong, candidate)[0] < 0.75 * x:
            v_gather = candidate
            break
    assert v_gather is not None

    # Build-up to 1.5 x below full scale, then +x, +x, -x
    goal = FIELD_MAX - (3 * x) // 2
    count = goal // x
    remainder = goal - count * x
    low, high = 0, strong
    while low < high:
        middle = (low + high + 1) // 2
        if field(middle, v_along)[0] <= remainder:
            low = middle
        else:
            high = middle - 1
    source_nu = [strong] * count + [low, strong, strong, -strong]
    sources = list(range(1, len(source_nu) + 1))

    built = count * x + field(low, v_along)[0]
    assert built + x <= FIELD_MAX < built + 2 * x
    after_three = model.saturate(model.saturate(built + x, 32) + x, 32) + field(-strong, v_along)[0]
    reordered = built + x + field(-strong, v_along)[0] + x
    assert after_three != reordered

    changes = {atom: (nu << 8, 0, 0) for atom, nu in zip(sources, source_nu)}
    for atom in (target, gather_target, negative_target):
        changes[atom] = zero
    atoms = with_e0(system.atoms, changes)
    atoms = [Atom(a.index, a.e0, fixed(1.4, 24), a.w) if a.index in sources else a for a in atoms]

    # Steps of four pairs, one a tile
    pairs = []
    for source in sources:
        pairs += [Pair(source, target, v_along),
                  Pair(source, gather_target, v_gather),
                  Pair(source, gather_target, v_gather),
                  Pair(source, negative_target, v_across)]
    for source in sources:
        pairs += [Pair(target, source, v_along),
                  Pair(target, source, v_across),
                  Pair(target, source, v_far),
                  Pair(target, source, v_far)]

    case = Case("overflow", atoms, slots_of(pairs) + [model.end_slot()], len(pairs), 1, 0)

    # Saturation where intended
    nu = [model.load_dipole(a.e0) for a in atoms]
    results = [model.accumulate_tile(stream, nu, g3_table, g5_table)
               for stream in model.deal(pairs)]
    banks = [bank for bank, _ in results]
    events = [result[1] for result in results]
    across = field(-strong, v_across)[0]
    assert events[0] >= 1 and events[1] == 0 and events[2] == 0 and events[3] >= 1
    assert banks[0][target][0] == FIELD_MAX
    assert banks[1][target][0] == -FIELD_MAX - 1 + across
    assert banks[3][negative_target][0] == -FIELD_MAX - 1 + across
    assert abs(banks[1][gather_target][0]) < FIELD_MAX
    assert model.gather(banks, gather_target)[0] == FIELD_MAX
    return case


def bigchange_case(system, tables):
    """First-iteration change just over 2^16 LSB, so d2 passes 2^32."""
    g3_table, g5_table = tables[:KNOTS], tables[KNOTS:]
    zero = (0, 0, 0)
    source, target = 0, 1
    v = (fixed(2.0, 14), 0, 0)
    w = system.atoms[target].w

    def change(nu_x):
        e_j = model.pair_fields(v, (nu_x, 0, 0), zero, g3_table, g5_table)[1]
        return model.mix(zero, zero, e_j, w)[0][0]

    low, high = 0, (1 << 20) - 1
    while low < high:
        middle = (low + high) // 2
        if change(middle) > 1 << 16:
            high = middle
        else:
            low = middle + 1
    assert (1 << 16) < change(low) < (1 << 16) + 16

    changes = {index: zero for index in range(ATOMS)}
    changes[source] = (low << 8, 0, 0)
    atoms = with_e0(system.atoms, changes)
    slots = slots_of([Pair(source, target, v)]) + [model.end_slot()]
    case = Case("bigchange", atoms, slots, 1, 8, 1 << 20)

    full = run(case, tables)
    truncated = run(case, tables, conv_bits=32)
    assert full.iterations[0].conv > 1 << 32
    assert full.iterations[0].lane3[target] == model.LANE_MAX
    assert truncated.iter_count == 1 and full.iter_count > 1
    assert full.iter_count < case.iter_limit
    return case


def clamp_case(system, tables):
    """Dot products and gathered fields clamped at both ends, each shown in a dipole."""
    full = 1 << 28
    scale = fixed(0.75, 24)
    weak = fixed(0.1, 15)
    changes = {}

    # Gathered field: six sources, one pair a tile each, so no tile clamps
    gather_targets = {70: (range(60, 66), 1), 90: (range(80, 86), -1)}
    unit = fixed(1.0, 14)
    across = [(0, unit, 0), (0, 0, unit), (0, -unit, 0), (0, 0, -unit)]
    pairs = []
    for target, (sources, sign) in gather_targets.items():
        for source in sources:
            changes[source] = (sign * full, 0, 0)
            pairs += [Pair(source, target, v) for v in across]
        changes[target] = (0, 0, 0)

    # Dot products: saturated dipoles of opposite sign along the diagonal
    diagonal = (fixed(3.0, 14),) * 3
    negative, positive = (-full,) * 3, (full,) * 3
    changes.update({100: negative, 101: positive, 102: positive, 103: negative})
    pairs += [Pair(100, 101, diagonal), Pair(102, 103, diagonal)]

    atoms = []
    for atom in system.atoms:
        if atom.index in changes:
            w = weak if atom.index in gather_targets else atom.w
            atom = Atom(atom.index, changes[atom.index], scale, w)
        atoms.append(atom)
    case = Case("clamp", atoms, slots_of(pairs) + [model.end_slot()], len(pairs), 1, 0)

    # Exactly one clamp of each kind, none in the banks
    result = run(case, tables)
    assert result.clamps == {f"{name} {side}": 1 for name in ("a_i", "a_j", "gather")
                             for side in ("negative", "positive")}, result.clamps
    assert result.events == [0, 0, 0, 0]

    # Every clamp changes the dipole of the atom that receives its field
    wide_dot = run(case, tables, dot_bits=model.DOT_BITS + 2)
    wide_gather = run(case, tables, gather_bits=model.FIELD_BITS + 2)
    for atom in (100, 101, 102, 103):
        assert result.dipoles[atom] != wide_dot.dipoles[atom], atom
        assert result.dipoles[atom] == wide_gather.dipoles[atom], atom
    for atom in gather_targets:
        assert result.dipoles[atom] != wide_gather.dipoles[atom], atom
        assert max(abs(mu) for mu in result.dipoles[atom]) < 1 << 20
    return case


# ====================================================================
# Revision B1 cases
# ====================================================================

# Expected results of the A0 cases under revision B1, one folder each
B1_EXPECT = "b1_expect"

ONE             = 1 << 24
WEIGHT_TIES     = fixed(0.75, 15)
HALF            = 1 << 22


def ties_case(system, tables):
    """Exact halves and their neighbors at the load and in the mix, and output ties."""
    g3_table, g5_table = tables[:KNOTS], tables[KNOTS:]
    changes, scales = {}, {}

    # Load: isolated atoms whose E0' lies on a half or one step beside it.
    # Kept parts 2 and -4 are even, 3 and -3 odd, and the ends of the range
    # saturate.
    kept = [(2, 3, -3), (-4, 0, -1), ((1 << 20) - 2, (1 << 20) - 1, -(1 << 20))]
    atom = 10
    for offset in (128, 127, 129):
        for parts in kept:
            changes[atom] = tuple(part * 256 + offset for part in parts)
            atom += 1

    # Mix: atom 40 + n is j of one pair from atom 30 + n, so its field is
    # that pair's e_j alone. Each component is given as the sign and
    # parity of its kept part and its distance from the half in steps of r.
    targets = [((6, 0), (7, 0), (-7, 0)),
               ((-6, 0), (6, 1), (6, -1)),
               ((-7, 1), (-7, -1), (7, 0)),
               ((-6, 1), (-6, -1), (7, 1))]
    v = (fixed(1.5, 14), fixed(1.0, 14), fixed(-0.5, 14))
    pairs = []
    for number, components in enumerate(targets):
        source, target = 30 + number, 40 + number
        for step in range(4096):
            nu_source = (fixed(2.0, 16) + 97 * step,
                         fixed(-1.5, 16) + 61 * step,
                         fixed(3.0, 16) - 43 * step)
            field = model.pair_fields(v, nu_source, (0, 0, 0), g3_table, g5_table)[1]
            # r = E0' + E' - (nu << 8) must sit on 512 (mod 1024) plus the
            # offset, so that w * r puts x on a half, with E0' within half
            # an LSB of nu so that the load itself never ties
            rest = [((512 + delta - field[c] + 512) % 1024) - 512
                    for c, (_, delta) in enumerate(components)]
            if all(abs(value) < 128 for value in rest):
                break
        else:
            raise RuntimeError(f"no source dipole gives mix ties at atom {target}")

        e0 = []
        for c, (part, delta) in enumerate(components):
            r = rest[c] + field[c]
            nu = part - ((WEIGHT_TIES * r) >> 23)
            e0.append(nu * 256 + rest[c])
            x = (nu << 23) + WEIGHT_TIES * r
            assert x >> 23 == part and x & ((1 << 23) - 1) == HALF + delta * WEIGHT_TIES
        changes[source] = tuple(nu << 8 for nu in nu_source)
        changes[target] = tuple(e0)
        pairs.append(Pair(source, target, v))

    # Output: nu of an odd count of LSB times 1.5 lies on a half, which
    # both revisions round away from zero
    changes[60] = (3 << 8, -5 << 8, 7 << 8)
    scales[60] = fixed(1.5, 24)

    atoms = []
    for a in system.atoms:
        e0 = changes.get(a.index, (0, 0, 0))
        atoms.append(Atom(a.index, e0, scales.get(a.index, ONE), WEIGHT_TIES))
    case = Case("b1_ties", atoms, slots_of(pairs) + [model.end_slot()], len(pairs), 1, 0)

    # Halves with a positive even or a negative odd kept part move by one
    a0 = run(case, tables)
    b1 = run(case, tables, revision="B1")
    moved = set()
    for index in range(10, 19):
        for c, value in enumerate(changes[index]):
            if value & 0xFF == 128 and (value >> 8) % 2 == (0 if value >= 0 else 1):
                moved.add((index, c))
    for number, components in enumerate(targets):
        for c, (part, delta) in enumerate(components):
            if delta == 0 and part % 2 == (0 if part >= 0 else 1):
                moved.add((40 + number, c))
    for index in range(ATOMS):
        for c in range(3):
            same = a0.dipoles[index][c] == b1.dipoles[index][c]
            assert same != ((index, c) in moved), (index, c)
    assert len(moved) == 7
    assert b1.events == [0, 0, 0, 0]
    ties_out = run(case, tables, revision="B1", output_ties_even=True)
    assert ties_out.dipoles[60] != b1.dipoles[60] and a0.dipoles[60] == b1.dipoles[60]
    return case


def flag_case(system, tables, name, saturating, iter_limit, flush_tile=None):
    """Sources of four pairs each, one a tile, whose j-side sums clamp in the given tiles only.

    In flush_tile the j-side sum stays in range, and the i-sum of the
    tile's target clamps the entry when it is flushed, which sets no flag.
    """
    g3_table, g5_table = tables[:KNOTS], tables[KNOTS:]
    zero = (0, 0, 0)

    def field(v):
        return model.pair_fields(v, (strong, 0, 0), zero, g3_table, g5_table)[1][0]

    strong = fixed(15.0, 16)
    along = (fixed(2.0, 14), 0, 0)
    across = (0, fixed(1.2, 14), 0)
    sources = list(range(1, 53))
    source_nu = [strong] * 50 + [-strong] * 2

    # A tile that must not clamp comes within 10% of full scale
    v_near = None
    for hundredth in range(150, 600):
        candidate = (fixed(hundredth / 100, 14), 0, 0)
        if 0.9 * FIELD_MAX < 50 * field(candidate) < FIELD_MAX:
            v_near = candidate
            break
    assert v_near is not None

    # Positive clamps along v, negative ones across it
    geometry = [along, across, along, along]
    targets = [200 + tile for tile in range(TILES)]
    pairs = []
    for source in sources:
        for tile in range(TILES):
            v = geometry[tile] if tile in saturating else v_near
            pairs.append(Pair(source, targets[tile], v))

    # The target of flush_tile is i of ten more steps, with the sources'
    # fields in that tile and none beyond the tables' reach elsewhere
    v_far = (fixed(12.0, 14), 0, 0)
    if flush_tile is not None:
        for source in sources[:10]:
            for tile in range(TILES):
                pairs.append(Pair(targets[flush_tile], source, v_near if tile == flush_tile else v_far))

    changes = {source: (nu << 8, 0, 0) for source, nu in zip(sources, source_nu)}
    for target in targets:
        changes[target] = zero
    atoms = with_e0(system.atoms, changes)
    case = Case(name, atoms, slots_of(pairs) + [model.end_slot()], len(pairs), iter_limit, 0)

    # Clamps in the given tiles, in every iteration, and a flag for each
    result = run(case, tables, revision="B1")
    assert result.iter_count == iter_limit
    for step in result.iterations:
        assert [count != 0 for count in step.events] == [tile in saturating for tile in range(TILES)]
    assert result.flags == [int(tile in saturating) for tile in range(TILES)]

    # The last two sources pull every clamped entry back inside the range,
    # and the flush clamps its entry
    nu = [model.load_dipole(a.e0, ties_even=True) for a in atoms]
    for tile, stream in enumerate(model.deal(pairs)):
        bank, _ = model.accumulate_tile(stream, nu, g3_table, g5_table)
        full = bank[targets[tile]][0] in (FIELD_MAX, -FIELD_MAX - 1)
        assert full == (tile == flush_tile), tile
    return case


def b1_cases(system, tables):
    """Directed cases of revision B1."""
    return [ties_case(system, tables),
            flag_case(system, tables, "b1_flag_one", {2}, 2),
            flag_case(system, tables, "b1_flag_several", {0, 1, 3}, 1, flush_tile=2)]


def source_of(name):
    """Folder of the inputs of a generated folder, and the revision of its results."""
    if name.startswith(B1_EXPECT + "/"):
        return name.split("/", 1)[1], "B1"
    return name, "B1" if name.startswith("b1_") else "A0"


# ====================================================================
# Files
# ====================================================================

def result_files(case, tables, revision="A0"):
    """Text of the expected results of one case."""
    result = run(case, tables, revision=revision)
    return {
        "expect_dipoles.hex": model.hex_lines(model.dipole_records(result), model.DIPOLE_BITS),
        "expect.hex": model.hex_lines(model.expectation(result), model.CONV_BITS),
    }


def case_files(case, tables, revision="A0"):
    """Text of every file of one case."""
    beats = model.pack_beats(case.slots)
    config = [len(beats), case.pair_count, case.iter_limit, case.tol]
    return {
        "atoms.hex": model.hex_lines([model.encode_atom(a) for a in case.atoms], model.ATOM_BITS),
        "pairs.hex": model.hex_lines(beats, model.BEAT_BITS),
        "tables.hex": model.hex_lines(tables, 28),
        "config.hex": model.hex_lines(config, model.CONV_BITS),
        **result_files(case, tables, revision),
    }


def all_cases(system=None):
    """Every A0 case, in a fixed order."""
    tables = kernel_tables()
    system = system or make_system()
    cases = [workload_case(system)]
    cases += small_cases(system, tables)
    cases += [odd_case(system),
              end_slot0_case(system, tables),
              forward_case(system),
              overflow_case(system, tables),
              bigchange_case(system, tables),
              clamp_case(system, tables)]
    return tables, cases


def all_files():
    """File texts of every case, by folder name."""
    system = make_system()
    tables, cases = all_cases(system)
    files = {case.name: case_files(case, tables) for case in cases}
    for case in b1_cases(system, tables):
        files[case.name] = case_files(case, tables, "B1")
    for case in cases:
        files[f"{B1_EXPECT}/{case.name}"] = result_files(case, tables, "B1")
    return files


def main():
    parser = argparse.ArgumentParser(description="Write every test case.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()

    for name, files in all_files().items():
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        print(f"{name:22s} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
