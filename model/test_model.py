import dataclasses
import math
import unittest

import gen_cases
import registration
import sdd_model as sdd

DEFECT = 0x8000


def entries_row(columns, magnitude=20):
    row = [1] * sdd.COLUMNS
    for column in columns:
        row[column] = DEFECT | magnitude
    return row


def label(rows, region_entries=sdd.REGION_ENTRIES, frame_lines=16):
    """Runs rows of (row, columns) through the labeler, one frame, and returns each band's result."""
    labeler = sdd.Labeler(region_entries)
    by_row = {}
    for row, columns in rows:
        by_row.setdefault(row, []).extend(columns)
    results = []
    for row in range(frame_lines):
        band = row // sdd.BAND_LINES
        runs = sdd.row_runs(entries_row(by_row.get(row, [])))
        labeler.row(runs, row, band, row == frame_lines - 1)
        if row % sdd.BAND_LINES == sdd.BAND_LINES - 1:
            results.append(labeler.end_band(band))
    return results


def box(region):
    return (region.first_column, region.last_column, region.first_row, region.last_row, region.area)


def clean_part(model_height, offset, tolerance, bands=3):
    lines = sdd.BAND_LINES * bands
    model_rows = [[model_height(row, column) for column in range(sdd.COLUMNS)] for row in range(lines)]
    range_rows = [[height + offset(row, column) for column, height in enumerate(line)]
                  for row, line in enumerate(model_rows)]
    return sdd.Frame(model_rows, range_rows, [tolerance] * bands, [1] * bands)


class RegistrationTest(unittest.TestCase):
    def check_clean(self, frame, drift=0):
        beats, outputs = sdd.run([frame])
        self.assertEqual(sum(output.result.records for output in outputs), 0)
        for output in outputs:
            for (lane, tile), shift in output.shifts.items():
                self.assertLessEqual(max(map(abs, shift)), drift, f"band {output.band} lane {lane} tile {tile}")

    def test_offset_leaves_the_shift_at_zero(self):
        def waves(row, column):
            return round(30000 + 1000 * math.sin(2 * math.pi * column / 60) + 1000 * math.sin(2 * math.pi * row / 60))
        self.check_clean(clean_part(waves, lambda row, column: 300, 25))
        self.check_clean(clean_part(waves, lambda row, column: 300, 5))

    def test_rippled_ramp_with_offset_and_tilt(self):
        ripple = 160 / (2 * math.pi)

        def ramp(row, column):
            return round(4000 + 100 * column + ripple * math.sin(2 * math.pi * column / 16)
                         + ripple * math.sin(2 * math.pi * row / 16))
        self.check_clean(clean_part(ramp, lambda row, column: 100, 5))
        # the tilt gain is just under 1/84, so the shift may move by up to 2/64 pixel
        self.check_clean(clean_part(ramp, lambda row, column: 100 + 5 * (column - 240) + 5 * (row - 12), 5), 2)


    def test_reciprocal_is_at_least_32767(self):
        # A nonzero nm R then has a one at bit 14 or above, which the solver's
        # overflow mask holds for every shift amount up to 15.
        smallest = min(registration.reciprocal(det)[0] for det in range(1 << 16, 1 << 17))
        self.assertEqual(smallest, 32767)

class LaneTest(unittest.TestCase):
    def test_halo_repeats_edge_heights(self):
        rows = [[1000 + column for column in range(sdd.COLUMNS)] for _ in range(16)]
        west = sdd.lane_model(rows, 0)
        east = sdd.lane_model(rows, 3)
        inner = sdd.lane_model(rows, 1)
        self.assertEqual([west(0, j) for j in range(6)], [1000, 1000, 1000, 1000, 1000, 1001])
        self.assertEqual([east(0, j) for j in range(122, 128)], [1478, 1479, 1479, 1479, 1479, 1479])
        self.assertEqual([inner(0, j) for j in (0, 4, 127)], [1116, 1120, 1243])

    def test_rows_outside_the_frame_are_refused(self):
        model = sdd.lane_model([[0] * sdd.COLUMNS] * 16, 2)
        with self.assertRaises(ValueError):
            model(16, 10)
        with self.assertRaises(ValueError):
            model(-1, 10)


class RunTest(unittest.TestCase):
    def test_sixteenth_run_takes_the_rest(self):
        row = [0] * sdd.LANE_COLUMNS
        for column in range(0, 40, 2):
            row[column] = DEFECT | column
        runs = sdd.lane_runs(row)
        self.assertEqual(len(runs), 16)
        self.assertFalse(any(run.overflow for run in runs[:15]))
        last = runs[15]
        self.assertEqual((last.start, last.end, last.count, last.total, last.overflow),
                         (30, 38, 5, 30 + 32 + 34 + 36 + 38, True))
        self.assertTrue(runs[0].edge_west)

    def test_runs_join_across_lane_edges(self):
        runs = sdd.row_runs(entries_row(list(range(117, 123)) + list(range(230, 370))))
        self.assertEqual([(run.start, run.end, run.count) for run in runs],
                         [(117, 122, 6), (230, 369, 140)])

    def test_runs_meeting_diagonally_stay_apart_in_a_row(self):
        runs = sdd.row_runs(entries_row([119, 121]))
        self.assertEqual(len(runs), 2)


ENTRY_RANGE = (12, 16, 20)


class LabelerTest(unittest.TestCase):
    def test_default_table_size(self):
        self.assertEqual(sdd.REGION_ENTRIES, 12)
        self.assertEqual(len(sdd.Labeler().table), 12)

    def test_full_table_sends_one_run_to_overflow(self):
        for entries in ENTRY_RANGE:
            with self.subTest(entries=entries):
                results = label([(2, [6 + 22 * i for i in range(entries + 1)])], entries)
                first = results[0]
                last = 6 + 22 * entries
                self.assertEqual(len(first.regions), entries)
                self.assertEqual(first.overflow_runs, 1)
                self.assertEqual(box(first.overflow), (last, last, 2, 2, 1))
                self.assertEqual(first.records, entries + 1)

    def test_closed_regions_hold_their_entries_until_band_end(self):
        for entries in ENTRY_RANGE:
            with self.subTest(entries=entries):
                closed = [10 * i for i in range(entries - 6)]
                results = label([(1, closed), (4, [5 + 10 * i for i in range(7)])], entries)
                self.assertEqual(len(results[0].regions), entries)
                self.assertEqual(results[0].overflow_runs, 1)
                self.assertEqual(box(results[0].overflow), (65, 65, 4, 4, 1))
                # closed entries are free for the next band's first row
                results = label([(6, closed), (8, [5 + 10 * i for i in range(7)])], entries)
                self.assertEqual(results[1].overflow_runs, 0)
                self.assertEqual(len(results[1].regions), 7)

    def test_region_on_band_last_rows_goes_with_next_band(self):
        results = label([(6, [300, 301]), (7, [300, 301])])
        self.assertEqual(results[0].records, 0)
        self.assertEqual([box(region) for region in results[1].regions], [(300, 301, 6, 7, 4)])

    def test_merge_keeps_lower_index_and_frees_the_other(self):
        rows = [(row, [100, 104]) for row in range(1, 4)] + [(4, list(range(100, 105))), (5, [90])]
        results = label(rows + [(0, [200])] + [(row, [200]) for row in range(1, 6)])
        # 200 takes entry 0, the arms entries 1 and 2, the merge frees 2 and 90 takes it
        self.assertEqual([box(region) for region in results[0].regions],
                         [(200, 200, 0, 5, 6), (100, 104, 1, 4, 11), (90, 90, 5, 5, 1)])

    def test_newer_region_with_lower_index_keeps_it(self):
        rows = [(0, [10, 12, 20]), (1, [10, 12, 20]), (2, [10, 11, 12, 20]), (3, [20, 24]),
                (4, list(range(20, 25))), (5, [50])]
        results = label(rows)
        # 10 and 12 merge in row 2 and free entry 1, 24 takes it in row 3, then joins 20 (entry 2)
        self.assertEqual([box(region) for region in results[0].regions],
                         [(10, 12, 0, 2, 7), (20, 24, 0, 4, 10), (50, 50, 5, 5, 1)])

    def test_region_touching_overflow_joins_it(self):
        singles = [6 + 22 * i for i in range(sdd.REGION_ENTRIES)]
        rows = [(6, singles + [470]), (7, [470]), (8, [466, 470]), (9, [466, 470]), (10, list(range(466, 471)))]
        results = label(rows)
        self.assertEqual(results[0].overflow_runs, 2)
        self.assertEqual(box(results[0].overflow), (470, 470, 6, 7, 2))
        # 466 has entry 0 in band 1 until the bridge pulls it into overflow
        self.assertEqual(results[1].regions, [])
        self.assertEqual(results[1].overflow_runs, 3)
        self.assertEqual(box(results[1].overflow), (466, 470, 8, 10, 9))
        self.assertEqual(results[1].records, 1)

    def test_frame_end_closes_open_regions(self):
        results = label([(15, [5, 6])])
        self.assertEqual([box(region) for region in results[1].regions], [(5, 6, 15, 15, 2)])
        labeler = sdd.Labeler()
        labeler.row(sdd.row_runs(entries_row([5])), 15, 1, True)
        labeler.end_band(1)
        labeler.row(sdd.row_runs(entries_row([5])), 0, 0, False)
        self.assertEqual(labeler.previous, [[5, 5, 0]])


class RecordTest(unittest.TestCase):
    def test_region_fields(self):
        region = sdd.Region(3, 479, 1, 2039, 0xABCDEF, 0x12_3456_789A)
        (_, beat0), (_, beat1) = sdd.region_beats(region, 0x1_0005, overflow=True)
        self.assertEqual(beat0 & 0x1FF, 3)
        self.assertEqual(beat0 >> 9 & 0x1FF, 479)
        self.assertEqual(beat0 >> 18 & 0x7FF, 1)
        self.assertEqual(beat0 >> 29 & 0x7FF, 2039)
        self.assertEqual(beat0 >> 40 & 0xFFFF, 5)
        self.assertEqual(beat0 >> 56, 0x80)
        self.assertEqual(beat1, 0x12_3456_789A << 24 | 0xABCDEF)

    def test_trailer_fields(self):
        tlast, data = sdd.trailer_beat(0x2_0001, 9, 17, 3)
        self.assertEqual((tlast, data), (1, 3 << 32 | 17 << 24 | 9 << 16 | 1))


class CaseTest(unittest.TestCase):
    def test_cases_match_the_model(self):
        for name, builder in gen_cases.CASE_BUILDERS.items():
            with self.subTest(case=name):
                case = builder()
                files, outputs = gen_cases.build(case)
                self.assertEqual(gen_cases.CHECKS.get(name, lambda case, outputs: [])(case, outputs), [])
                for file_name, lines in files.items():
                    path = gen_cases.CASES / name / file_name
                    stored = path.read_text().splitlines()
                    self.assertEqual(stored[0], gen_cases.MARK, path)
                    self.assertEqual(stored[1:], lines, f"{path} is not what the model gives")

                # every record closes inside its band
                for output in outputs:
                    lines = sdd.BAND_LINES * case.frames[output.frame_number].bands
                    first = sdd.BAND_LINES * output.band
                    for region in output.result.regions:
                        closing = region.last_row + 1
                        frame_end = region.last_row == lines - 1 and first + sdd.BAND_LINES == lines
                        self.assertTrue(first <= closing < first + sdd.BAND_LINES or frame_end,
                                        f"{name}: region {box(region)} in band {output.band}")

    def test_regions_case_holds_for_other_table_sizes(self):
        for entries in (16, 20):
            with self.subTest(entries=entries):
                case = gen_cases.regions(entries)
                files, outputs = gen_cases.build(case)
                self.assertEqual(gen_cases.check_regions(case, outputs), [])
                self.assertEqual(outputs[0].result.records, entries + 1)

    def test_tolerance_taken_from_the_band_after_the_write(self):
        case = gen_cases.config_change()
        self.assertEqual((case.words[12], case.words[13]), (30, 3))
        self.assertEqual(gen_cases.tolerances(case, case.words[13] + 1), [[10, 10], [10, 10, 30, 30]])
        self.assertEqual([frame.tolerance for frame in case.frames], [[10, 10], [10, 10, 30, 30]])
        with self.assertRaises(ValueError):
            gen_cases.build(dataclasses.replace(case, words={**case.words, 13: 2}))

    def test_stream_and_record_counts(self):
        for name in gen_cases.CASE_BUILDERS:
            with self.subTest(case=name):
                folder = gen_cases.CASES / name
                words = [int(word, 16) for word in (folder / "config.hex").read_text().splitlines()[1:]]
                self.assertEqual(len(words), 16)
                if name != "config":
                    self.assertEqual(words[10:], [0] * 6)
                range_beats = (folder / "range.hex").read_text().splitlines()[1:]
                model_beats = (folder / "model.hex").read_text().splitlines()[1:]
                records = (folder / "records.hex").read_text().splitlines()[1:]
                self.assertEqual(len(range_beats), words[3])
                self.assertEqual(len(model_beats), words[4])
                self.assertEqual(len(records), words[5])
                self.assertEqual(sum(int(beat, 16) >> 64 for beat in records), words[6])
                self.assertEqual(len(model_beats) - len(range_beats), words[8] * gen_cases.BEATS)
                self.assertEqual(sum(int(beat, 16) >> 33 for beat in range_beats), words[9])
                self.assertTrue(all(len(beat) == 9 for beat in range_beats + model_beats))
                self.assertTrue(all(len(beat) == 17 for beat in records))


if __name__ == "__main__":
    unittest.main()
