import filecmp
import math
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import registers as reg  # noqa: E402
import scenarios  # noqa: E402
from datapath import (SINE_TABLE, BandSettings, envelope_address, identity_tables, mix, nco_phases,  # noqa: E402
                      predistort)
from stimulus import band, band_limited  # noqa: E402
from spurwing_model import Engine, print_records  # noqa: E402
from trainer import Regressor, Trainer, TrainerParameters, reciprocal  # noqa: E402


def test_sine_table():
    for k in range(256):
        value = 32767 * math.sin(math.pi * (2 * k + 1) / 1024) + 0.5
        assert abs(value - round(value)) > 1e-6, f"entry {k} is too near a rounding tie for floating point"
    assert SINE_TABLE[0] == 101 and SINE_TABLE[255] == 32767


def test_nco_phase_rule():
    settings = BandSettings(frequency=0x0123_4567, start_phase=0x9000_0000, phase_clear=True)
    phases = nco_phases(settings, 8)
    assert phases[0] == (0x9000_0000 + 0x0123_4567) % (1 << 32)
    i, q = mix(np.full(8, 32767), np.zeros(8, dtype=np.int64), phases)
    angle = 2 * np.pi * ((phases >> 22) + 0.5) / 1024
    assert np.max(np.abs(i - 32767 * np.cos(angle))) < 2
    assert np.max(np.abs(q - 32767 * np.sin(angle))) < 2
    held = BandSettings(frequency=100, phase_clear=False, phase_before=1000)
    assert nco_phases(held, 2)[0] == 1000 + 2 * 100


def test_mixer_saturation():
    # 0.75 + j0.75 at 45 degrees is 1.06 and must clip, not wrap
    phase = np.array([(128 << 22) - 1])
    i, q = mix(np.array([24576]), np.array([24576]), phase)
    assert q[0] == 32767 and abs(i[0]) < 200, (i, q)


def test_envelope_address():
    i = np.array([0, 4096, 4095, 32767, 23170, 23171, -32768])
    q = np.array([0, 0, 0, 0, 23170, 23170, -32768])
    assert list(envelope_address(i, q)) == [0, 1, 0, 63, 63, 63, 63]
    assert envelope_address(np.array([23169]), np.array([23170]))[0] == 63


def test_identity():
    rng = np.random.default_rng(3)
    i, q = band_limited(rng, 500, 0.3)
    valid = np.ones(500, dtype=bool)
    out_i, out_q = predistort(i, q, valid, [identity_tables(3)])
    assert np.array_equal(out_i, i) and np.array_equal(out_q, q)
    assert np.array_equal(Trainer(3).refill_tables(), identity_tables(3))


def test_reciprocal():
    worst = 0.0
    for x in list(range(1 << 19, 1 << 22, 1031)) + [(1 << 20) - 1, 1 << 36]:
        rm, exponent = reciprocal(x)
        worst = max(worst, abs(rm * 2.0 ** (-16 - exponent) * x / 2 ** 20 - 1))
    print(f"reciprocal: worst relative error {worst:.2e}")
    assert worst < 2 ** -14


def test_rls_matches_floating_point():
    """The fixed-point update follows a floating-point RLS on the same regressors."""
    rng = np.random.default_rng(11)
    band_a = band(band_limited(rng, 3000, 0.25, 0.15, 0.7))
    band_b = band((np.zeros(3000, dtype=np.int64), np.zeros(3000, dtype=np.int64)), np.zeros(3000, dtype=bool))
    pa = scenarios.amplifier()
    engine = scenarios.training_engine(pa, reg.TRAIN_ENABLE)
    dac = engine.run(band_a, band_b, 3000)
    from spurwing_model import loopback_stream
    reference, loopback = engine.capture(dac, loopback_stream(dac, pa, 1500), 1024)
    parameters = engine.trainer_parameters()
    regressor = Regressor.from_loopback(*loopback, engine.registers[reg.LOOP_GAIN])
    forgetting = parameters.forgetting_factor() / 65536
    inverse_lambda, _ = reciprocal(16 * parameters.forgetting_factor())
    trainer = Trainer(3)
    trainer.initialize(parameters.p_init)
    p = np.eye(9) * parameters.p_init / 2 ** 20
    w = np.zeros(9, dtype=complex)
    w[0] = 1
    worst = 0.0
    for n in range(2, 256):
        samples = [2 * (n - m) for m in range(3)]
        u_i, u_q = regressor.vector(samples)
        u = (u_i + 1j * u_q) / 2 ** 15
        d = (reference[0][n] + 1j * reference[1][n]) / 2 ** 15
        g = p @ u
        r = 1 / (forgetting + np.real(np.vdot(u, g)))
        e = d - np.vdot(w, u)
        w = w + r * g * np.conj(e)
        p = (p - r * np.outer(g, g.conj())) / forgetting
        trainer.update(u_i, u_q, int(reference[0][n]), int(reference[1][n]), parameters.forgetting_factor(),
                       inverse_lambda, parameters.p_ceiling)
        worst = max(worst, np.max(np.abs((trainer.w_i + 1j * trainer.w_q) / 2 ** 28 - w)))
    print(f"fixed against floating-point RLS: largest weight difference {worst:.2e} over 254 updates")
    assert worst < 1e-3


def test_skipped_sample_changes_nothing():
    rng = np.random.default_rng(7)
    trainer = Trainer(3)
    sample_i = rng.integers(-1500, 1500, 512)
    sample_q = rng.integers(-1500, 1500, 512)
    word_valid = np.ones(128, dtype=bool)
    reference_valid = np.zeros(256, dtype=bool)
    reference = (rng.integers(-20000, 20000, 256), rng.integers(-20000, 20000, 256), reference_valid)
    result = trainer.run_cycle(reference, (sample_i, sample_q, word_valid), 0, 0x2000_0000, TrainerParameters())
    assert result.updates == 0 and not result.refill
    assert trainer.w_i[0] == 1 << 28 and np.count_nonzero(trainer.w_i) == 1 and np.count_nonzero(trainer.w_q) == 0
    assert np.array_equal(trainer.p_i, np.diag(np.full(9, 0x0100_0000)))


def test_latency_at_delay_seven():
    rng = np.random.default_rng(2)
    stream = band(band_limited(rng, 50, 0.3))
    engine = Engine()
    engine.write_all([(reg.ALIGN_DELAY, 0x77), (reg.PHASE_CLEAR, 3), (reg.COMMAND, reg.APPLY)])
    dac = engine.run(stream, stream, 60)
    assert not dac.valid[:7].any() and dac.valid[7:57].all() and not dac.valid[57:].any()
    assert not dac.i[:7].any()


def loop_converges(records):
    errors = [record.error_db for record in records]
    return all(record.refill and not record.overflow for record in records) and \
        errors[-1] < errors[0] - 15 and max(errors[2:]) < -40


def test_closed_loop():
    """Training lowers the loopback error with AM/PM, a 30 degree loop phase and a loop gain of 0.5."""
    cycles = 6
    records, _ = scenarios.two_band_loop(cycles)
    print_records("closed loop, two bands, AM/PM 10 degrees, loop gain 0.5 at 30 degrees", records)
    print(f"loopback error {records[0].error_db:.1f} dB before training, {records[-1].error_db:.1f} dB after "
          f"{cycles - 1} swaps")
    assert loop_converges(records)


def test_closed_loop_without_conjugate_fails():
    """Tables filled from w instead of conj(w) must fail the convergence check above."""
    records, _ = scenarios.two_band_loop(6, conjugate=False)
    errors = ", ".join(f"{record.error_db:.1f}" for record in records)
    print(f"refill from w instead of conj(w): loopback error {errors} dB")
    assert not loop_converges(records)


def test_tone_keeps_alpha():
    """A long tone excites one direction only; P must stay at its ceiling with alpha at or above 0."""
    cycles = 8
    records, engine = scenarios.tone_loop(cycles)
    print_records("continuous tone", records)
    trainer = engine.trainer
    full = (trainer.p_i + 1j * trainer.p_q) / 2 ** 20
    full = np.triu(full) + np.triu(full, 1).conj().T
    eigenvalues = np.linalg.eigvalsh(full)
    alpha_minimum = min(record.alpha_minimum for record in records)
    lambda_one = sum(record.ceiling_updates for record in records)
    print(f"tone: {sum(r.updates for r in records)} updates, {lambda_one} at lambda 1, least alpha sum "
          f"{alpha_minimum}, P eigenvalues {eigenvalues.min():.3g} to {eigenvalues.max():.3g}")
    assert alpha_minimum >= 0
    assert eigenvalues.min() > -1e-3
    assert lambda_one > 0
    assert not any(record.overflow for record in records)
    assert records[-1].error_db < records[0].error_db - 15


def test_cases_are_current():
    cases = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        for memory_depth in gen_cases.MEMORY_DEPTHS:
            gen_cases.main(["--memory-depth", str(memory_depth), "--out", f"{folder}/depth{memory_depth}"])
        fresh = sorted(p.relative_to(folder) for p in Path(folder).rglob("*") if p.is_file())
        kept = sorted(p.relative_to(cases) for p in cases.rglob("*") if p.is_file() and p.name != "README.rst")
        assert fresh == kept, "tests/cases holds other files than the generator writes"
        for name in fresh:
            assert filecmp.cmp(Path(folder) / name, cases / name, shallow=False), \
                f"{name} differs from the generator's output"


def main():
    failed = 0
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
