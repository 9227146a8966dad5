import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pimc_model as pm

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def power(values):
    return sum(abs(v) ** 2 for v in values) / len(values)


def depth_db(case, start, stop):
    errors = [complex(*pm.unpack(w)) for w in case.out[start:stop]]
    residual = [errors[i] - case.other[start + i] for i in range(len(errors))]
    return 10 * math.log10(power(case.pim[start:stop]) / power(residual))


def hermitian(cov):
    return [[complex(*cov.full(i, j)) for j in range(cov.taps)] for i in range(cov.taps)]


def positive_definite(matrix):
    size = len(matrix)
    lower = [[0j] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate() for k in range(j))
            if i == j:
                if total.real <= 0:
                    return False
                lower[i][i] = complex(math.sqrt(total.real), 0)
            else:
                lower[i][j] = total / lower[j][j]
    return True


@pytest.fixture
def update_watch(monkeypatch):
    seen = []
    original = pm.rls_update

    def watched(cov, *args, **kwargs):
        result = original(cov, *args, **kwargs)
        seen.append((dict(cov.mant), cov.exp, result.flags))
        return result

    monkeypatch.setattr(pm, "rls_update", watched)
    return seen


# rounding rule

@pytest.mark.parametrize("value, shift, width, expected", [
    (5, 1, 16, (2, False)),
    (7, 1, 16, (4, False)),
    (-5, 1, 16, (-2, False)),
    (-7, 1, 16, (-4, False)),
    (6, 2, 16, (2, False)),
    (10, 2, 16, (2, False)),
    (-6, 2, 16, (-2, False)),
    (9, 2, 16, (2, False)),
    (11, 2, 16, (3, False)),
    (-9, 2, 16, (-2, False)),
    (-11, 2, 16, (-3, False)),
    (65535, 1, 16, (32767, True)),
    (65533, 1, 16, (32766, False)),
    (-65536, 1, 16, (-32768, False)),
    (-65538, 1, 16, (-32768, True)),
    (3, 0, 4, (3, False)),
    (9, 0, 4, (7, True)),
    (5, -2, 8, (20, False)),
    (40, -2, 8, (127, True)),
])
def test_round_shift(value, shift, width, expected):
    assert pm.round_shift(value, shift, width) == expected


# tables

def test_quarter_wave_table():
    table = pm.QUARTER_WAVE
    assert len(table) == 128
    assert table[0] == 201 and table[64] == 23311 and table[127] == 32766
    assert all(a < b for a, b in zip(table, table[1:]))
    for i, entry in enumerate(table):
        exact = 32767 * math.sin((math.pi / 2) * (i + 0.5) / 128)
        assert abs(entry - exact) <= 0.5
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6


def test_rotator_quadrants():
    for phase in range(0, 1 << 24, 1 << 15):
        sin, cos = pm.sin_cos(phase)
        angle = 2 * math.pi * ((phase >> 15) + 0.5) / 512
        assert abs(sin - 32767 * math.sin(angle)) <= 0.5
        assert abs(cos - 32767 * math.cos(angle)) <= 0.5


def test_recip_seed_table():
    table = pm.RECIP_SEED
    assert len(table) == 64
    assert table[0] == 130056 and table[63] == 65793
    for t, seed in enumerate(table):
        assert seed == math.floor((1 << 24) / (129 + 2 * t) + 0.5)
        assert 0 < seed < (1 << 17)


def test_reciprocal_accuracy():
    worst = 0.0
    for normal in range(1 << 17, 1 << 18, 7):
        value, exponent = pm.reciprocal(normal)
        assert exponent == 17
        assert value < (1 << 17) - 1
        worst = max(worst, abs(value * normal / 2.0 ** 34 - 1))
    assert worst < 1e-4


# one update against floating point

def random_update(seed, taps=8):
    rng = random.Random(seed)
    size = taps
    base = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(size)] for _ in range(size)]
    full = [[sum(base[i][k] * base[j][k].conjugate() for k in range(size)) + (size if i == j else 0)
             for j in range(size)] for i in range(size)]
    peak = max(full[i][i].real for i in range(size))
    scale = 24000 / peak
    cov = pm.Covariance(taps)
    cov.exp = 30
    for i in range(size):
        for j in range(i, size):
            value = full[i][j] * scale
            cov.mant[(i, j)] = (round(value.real), 0 if i == j else round(value.imag))
    u = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(size)]
    e = (rng.choice((-1, 1)) * rng.randint(20000, 30000), rng.choice((-1, 1)) * rng.randint(20000, 30000))
    w = [(rng.randint(-40000, 40000), rng.randint(-40000, 40000)) for _ in range(size)]
    return cov, u, e, w


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_update_matches_float_rls(seed):
    k = 6
    cov, u, e, w = random_update(seed)
    taps = cov.taps
    unit = 2.0 ** (cov.exp - 47)
    p_old = [[complex(*cov.full(i, j)) * unit for j in range(taps)] for i in range(taps)]
    u_true = [complex(*x) * 2.0 ** -15 for x in u]
    e_true = complex(*e) * 2.0 ** -15
    lam = 1 - 2.0 ** -k

    pi = [sum(p_old[i][j] * u_true[j] for j in range(taps)) for i in range(taps)]
    gamma = lam + sum((u_true[i].conjugate() * pi[i]).real for i in range(taps))
    gain = [x / gamma for x in pi]
    p_new = [[(p_old[i][j] - gain[i] * pi[j].conjugate()) / lam for j in range(taps)] for i in range(taps)]
    w_new = [complex(*x) * 2.0 ** -16 + gain[i] * e_true.conjugate() for i, x in enumerate(w)]

    trace = {}
    result = pm.rls_update(cov, u, e, w, k, 63, 0x4000, 40, trace)
    assert result.flags == 0
    gain_model = [complex(*g) * 2.0 ** (31 - trace["z"]) for g in trace["gain"]]
    p_model = [[complex(*cov.full(i, j)) * 2.0 ** (cov.exp - 47) for j in range(taps)] for i in range(taps)]
    w_model = [complex(*x) * 2.0 ** -16 for x in result.staged]

    def relative(a, b):
        num = sum(abs(x - y) ** 2 for x, y in zip(a, b))
        return math.sqrt(num / sum(abs(y) ** 2 for y in b))

    step_model = [w_model[i] - complex(*w[i]) * 2.0 ** -16 for i in range(taps)]
    step_float = [w_new[i] - complex(*w[i]) * 2.0 ** -16 for i in range(taps)]
    errors = (relative(gain_model, gain),
              relative([x for row in p_model for x in row], [x for row in p_new for x in row]),
              relative(step_model, step_float))
    assert max(errors) < 1e-3


# long runs

@pytest.fixture(scope="module")
def workload_case():
    return gen_cases.workload()


def test_workload_cancellation(workload_case):
    case = workload_case
    assert case.model.status == 0
    depth = depth_db(case, len(case.out) - 1000, len(case.out))
    assert depth > 20.0, "cancellation %.1f dB" % depth


def test_diagonal_imaginary_stays_zero(update_watch):
    gen_cases.workload()
    gen_cases.idle()
    assert len(update_watch) > 250
    for mant, _, _ in update_watch:
        for (i, j), value in mant.items():
            if i == j:
                assert value[1] == 0


def test_idle_carriers_recover(update_watch):
    case = gen_cases.idle()
    assert case.model.status & (pm.GAMMA_FLOOR | pm.COV_INDEF | pm.COV_SAT) == 0
    assert case.model.status & pm.DIV_SKIP
    exponents = [exp for _, exp, _ in update_watch]
    assert max(exponents) == gen_cases.IDLE_CEILING
    taps = case.taps
    for mant, _, _ in update_watch:
        cov = pm.Covariance(taps)
        cov.mant = mant
        assert positive_definite(hermitian(cov))
    total = len(case.out)
    assert depth_db(case, total - 400, total) > 20.0


def test_gamma_floor_from_negative_init():
    case = gen_cases.CaseBuilder("floor")
    case.sample(4)
    case.setup(init_m=-0x4000)
    case.ctrl(k=8)
    case.sample(200)
    model = case.model
    assert model.status & pm.GAMMA_FLOOR
    assert model.active == [(0, 0)] * case.taps
    for (i, j), value in model.cov.mant.items():
        assert value == ((-0x4000, 0) if i == j else (0, 0))
    assert model.cov.exp == 40
    assert case.out[-1] == case.ul[-1][2]


# generated files

def read_case(name):
    folder = os.path.join(CASES_DIR, name)
    lines = {}
    for key in ("ul", "tx0", "tx1", "out", "rb", "rb_mask", "count", "reset"):
        with open(os.path.join(folder, key + ".mem")) as handle:
            lines[key] = handle.read().split()
    return lines


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_cases_reproducible(name):
    case = gen_cases.CASES[name]()
    stored = read_case(name)
    assert case.files() == stored

    ul = [((w >> 34) & 1, (w >> 32) & 3, w & 0xFFFFFFFF) for w in (int(x, 16) for x in stored["ul"])]
    tx0 = [int(x, 16) for x in stored["tx0"]]
    tx1 = [int(x, 16) for x in stored["tx1"]]
    reset = int(stored["reset"][0], 16)
    out, readback = pm.run_case(ul, tx0, tx1, None if reset == gen_cases.NO_RESET else reset,
                                case.dropped, case.taps)
    assert ["%08x" % x for x in out] == stored["out"]
    assert ["%09x" % ((t << 34) | (u << 32) | d) for t, u, d, _ in readback] == stored["rb"]
    assert [int(x, 16) for x in stored["count"]] == [len(stored[k]) for k in ("ul", "tx0", "out", "rb")]
