# Reference model tests

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import gen_jobs  # noqa: E402
import syrk_model  # noqa: E402

LARGEST = float((2 ** 53 - 2 ** 31) * 2 ** 971)


def test_largest_row_gives_infinity_on_diagonal():
    panel = np.ones((8, 8))
    panel[3, :] = LARGEST
    result, nan_seen = syrk_model.syrk(panel)
    values = syrk_model.from_bits(result)
    assert not nan_seen
    assert values[3, 3] == math.inf
    assert not np.isnan(values).any()


def test_negative_largest_row_gives_negative_infinity():
    panel = np.ones((8, 8))
    panel[2, :] = LARGEST
    panel[5, :] = -LARGEST
    values = syrk_model.from_bits(syrk_model.syrk(panel)[0])
    assert values[2, 5] == -math.inf
    assert values[5, 5] == math.inf


def test_five_lanes_never_give_whole_jobs_at_64():
    whole, jobs, rounds, lane_use = gen_jobs.report_five_lanes()
    assert whole == 0
    assert jobs == 58
    assert rounds == 8
    assert lane_use == pytest.approx(0.90)


@pytest.mark.parametrize("lanes", gen_jobs.LANE_CHOICES)
def test_whole_jobs_at_64_for_planned_lanes(lanes):
    jobs = syrk_model.job_table(64, lanes)
    assert all(all(job["valid"]) for job in jobs)
    assert len(jobs) % 8 == 0


@pytest.mark.parametrize("rows", (64, 24))
@pytest.mark.parametrize("lanes", gen_jobs.LANE_CHOICES)
def test_every_element_once_in_stream(rows, lanes):
    positions = syrk_model.stream_positions(syrk_model.job_table(rows, lanes))
    assert len(positions) == rows * rows
    assert set(positions) == {(i, j) for i in range(rows) for j in range(rows)}


def test_back_to_back_panels_need_their_own_exponents():
    generator = np.random.default_rng([20260, gen_cases.CASES.index("backtoback")])
    panels = gen_cases.panels_for("backtoback", generator)
    for first, second in zip(panels, panels[1:]):
        first_exponents, _, _ = syrk_model.slice_panel(syrk_model.to_bits(first))
        exponents, flags, digits = syrk_model.slice_panel(syrk_model.to_bits(second))
        sums = syrk_model.accumulate(syrk_model.partials(digits))
        right = syrk_model.finalize(sums, exponents, flags)
        rows = min(len(first_exponents), len(exponents))

        # Finish the second panel with the first panel's exponents on the rows they share
        stale = exponents.copy()
        stale[:rows] = first_exponents[:rows]
        wrong = syrk_model.finalize(sums, stale, flags)
        assert np.all(right[:rows, :rows] != wrong[:rows, :rows])


def test_changed_slot_is_rejected():
    jobs = syrk_model.job_table(64, 6)
    syrk_model.check_column_reads(jobs, 48)
    jobs[0]["slot"] = [0, 1, 2, 3, 4, 5]
    jobs[2]["slot"] = [0, 1, 2, 3, 4, 5]
    assert syrk_model.a_copy_word(jobs[0]["column"][0], 0, 0)[0] == syrk_model.a_copy_word(jobs[2]["column"][0], 0, 0)[0]
    with pytest.raises(syrk_model.ModelError, match="bank conflict"):
        syrk_model.check_column_reads(jobs, 48)
    with pytest.raises(gen_jobs.TableError):
        gen_jobs.check_table(jobs, 8, 6)


def test_changed_column_is_rejected():
    jobs = syrk_model.job_table(24, 4)
    jobs[-1]["column"] = [8, 9, 10, 11]
    with pytest.raises(gen_jobs.TableError):
        gen_jobs.check_table(jobs, 3, 4)


def test_plain_row_map_overfills_a_bank(monkeypatch):
    monkeypatch.setattr(gen_jobs, "row_bank", lambda row: row % 12)
    with pytest.raises(syrk_model.ModelError, match="over 224"):
        syrk_model.check_maps(64, 48, syrk_model.job_table(64, 6))


@pytest.mark.parametrize("value", [0, 1, -1, 127, 128, -128, -129, 255, 256,
                                   (1 << 54) - 1, -((1 << 54) - 1), 0x2AAAAAAAAAAAAA, -0x15555555555555])
def test_balanced_digits_round_trip(value):
    digits = syrk_model.balanced_digits(value)
    assert all(-128 <= digit <= 127 for digit in digits)
    assert syrk_model.digits_value(digits) == value


def test_balanced_digits_random_round_trip():
    generator = np.random.default_rng(7)
    for value in generator.integers(-(1 << 54) + 1, 1 << 54, 2000):
        assert syrk_model.digits_value(syrk_model.balanced_digits(int(value))) == int(value)


def test_conversion_rounds_ties_to_even():
    exponent = 1023 + 10
    # Shift 1.0 right by 9 bits, so 2^-44 is exactly half of the last kept bit
    one = int(np.float64(1.0).view(np.uint64))
    assert syrk_model.convert(one, exponent) == 1 << 43
    tie_even = int(np.float64(1.0 + 2.0 ** -44).view(np.uint64))
    tie_odd = int(np.float64(1.0 + 3 * 2.0 ** -44).view(np.uint64))
    assert syrk_model.convert(tie_even, exponent) == 1 << 43
    assert syrk_model.convert(tie_odd, exponent) == (1 << 43) + 2


def test_int32_bound_holds_for_worst_digits():
    for worst in (-128, 127):
        digits = np.full((7, 8, 48), worst, dtype=np.int64)
        partials = syrk_model.partials(digits)
        assert np.abs(partials).max() < 2 ** 31


def test_int32_check_fires_past_the_bound():
    digits = np.full((7, 8, 80), -128, dtype=np.int64)
    with pytest.raises(syrk_model.ModelError, match="int32 overflow"):
        syrk_model.partials(digits)


def test_integer_panel_is_exact():
    generator = np.random.default_rng(3)
    panel = generator.integers(-4096, 4097, size=(40, 48)).astype(np.float64)
    values = syrk_model.from_bits(syrk_model.syrk(panel)[0])
    assert np.array_equal(values, panel @ panel.T)


def test_random_panel_close_to_exact():
    generator = np.random.default_rng(5)
    panel = syrk_model.random_panel(generator, 24, 32)
    panel_bits = syrk_model.to_bits(panel)
    worst, _ = syrk_model.compare_exact(panel_bits, syrk_model.syrk(panel_bits)[0])
    assert worst < 2.0 ** -48


def test_nan_rule_and_zero_rows():
    panel = np.ones((16, 8))
    panel[4, 2] = np.nan
    panel[6, 0] = -np.inf
    panel[9, :] = -0.0
    result, nan_seen = syrk_model.syrk(panel)
    assert nan_seen
    for row in (4, 6):
        assert np.all(result[row, :] == syrk_model.DEFAULT_NAN)
        assert np.all(result[:, row] == syrk_model.DEFAULT_NAN)
    assert result[9, 9] == 0
    assert result[9, 0] == 0


def test_result_is_symmetric_and_stream_matches_matrix():
    generator = np.random.default_rng(11)
    panel = syrk_model.random_panel(generator, 24, 16)
    result, _ = syrk_model.syrk(panel)
    assert np.array_equal(result, result.T)
    jobs = syrk_model.job_table(24, 6)
    values = [value for beat in syrk_model.result_beats(result, jobs) for value in beat]
    positions = syrk_model.stream_positions(jobs)
    assert values == [int(result[i, j]) for i, j in positions]


@pytest.mark.parametrize("lanes", gen_jobs.LANE_CHOICES)
def test_maps_for_every_size(lanes):
    for rows in syrk_model.SIZES_N:
        jobs = syrk_model.job_table(rows, lanes)
        for columns in syrk_model.SIZES_K:
            syrk_model.check_maps(rows, columns, jobs)


def test_generated_package_is_current(tmp_path):
    output = tmp_path / "syrk_jobs_pkg.sv"
    gen_jobs.write_package(gen_jobs.build_all(), output)
    committed = gen_jobs.REPOSITORY / "rtl" / "syrk_jobs_pkg.sv"
    assert output.read_text() == committed.read_text()


def test_estimate_meets_target_at_full_size():
    figures = syrk_model.estimate(64, 48, 6)
    assert figures["compute"] > 6 * 49 * 48
    assert figures["percent"] >= 85.0
