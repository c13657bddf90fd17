# ============================================================================
# test_stripe_model.py : hand-worked checks of the reference model
# ============================================================================

import tempfile
import unittest
from pathlib import Path

from stripe_model import (
    CaseError, Entry, StripeSplitter, bank_location, decode_packet, design_lanes,
    encode_packet, encode_track, gray_level, pack_samples,
)


def flat_group(value):
    word = int.from_bytes(bytes([value]) * 16, "little")
    return [(0, word)] * 16


def packet(pass_number, step_x=0, step_y=0, offset_x=0, offset_y=0, scale=128):
    return (1, encode_packet(pass_number, step_x, step_y, offset_x, offset_y, scale))


def origin(column, row):
    return int(column * 512), int(row * 512)


class Arithmetic(unittest.TestCase):

    def test_full_dose_saturates(self):
        # 255 * 1024 * 128 + 2^20 = 34,471,936, which is 16 after >> 21
        self.assertEqual(gray_level(255, 255, 255, 255, 0, 0, 128), 15)
        self.assertEqual(gray_level(255, 255, 255, 255, 13, 7, 255), 15)

    def test_exact_centre(self):
        # mean of 0, 64, 64 and 128 is 64, and 64 / 16 is exactly 4
        self.assertEqual(gray_level(0, 64, 64, 128, 16, 16, 128), 4)
        # mean 25 gives 1.5625, which rounds to 2
        self.assertEqual(gray_level(10, 20, 30, 40, 16, 16, 128), 2)

    def test_rounding_midpoint(self):
        # pixel 8 at scale 1.0 is gray 0.5 exactly and rounds up
        self.assertEqual(gray_level(8, 8, 8, 8, 0, 0, 128), 1)
        self.assertEqual(gray_level(7, 7, 7, 7, 0, 0, 128), 0)

    def test_bank_mapping_conflict_free(self):
        for block_column in range(64):
            for block_row in range(15):
                banks = set()
                for column in range(4):
                    for row in range(2):
                        x = ((block_column + column) % 64) * 4
                        y = (block_row + row) * 2
                        banks.add(bank_location(x, y)[0])
                self.assertEqual(len(banks), 8)

    def test_pixel_position_in_bank_word(self):
        self.assertEqual(bank_location(0, 0), (0, 0, 0))
        self.assertEqual(bank_location(7, 3), (5, 8, 7))
        self.assertEqual(bank_location(255, 31), ((63 + 60) % 8, 127, 7))


class Clamping(unittest.TestCase):

    def clamp(self, lanes, step_x, step_y):
        _, entry = decode_packet(encode_packet(0, step_x, step_y, 0, 0, 0), lanes)
        return entry.step_x, entry.step_y

    def test_sixteen_lanes(self):
        self.assertEqual(self.clamp(16, 24029, 2184), (24029, 2184))
        self.assertEqual(self.clamp(16, 24030, 2185), (24029, 2184))
        self.assertEqual(self.clamp(16, 65535, -2185), (24029, -2184))
        self.assertEqual(self.clamp(16, 100, -32768), (100, -2184))

    def test_twelve_lanes(self):
        self.assertEqual(self.clamp(12, 32768, 2978), (32768, 2978))
        self.assertEqual(self.clamp(12, 32769, 2979), (32768, 2978))
        self.assertEqual(self.clamp(12, 65535, -32768), (32768, -2978))


class DesignLanes(unittest.TestCase):

    def parse(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "stripe_splitter.sv"
            path.write_text(text)
            return design_lanes(path)

    @staticmethod
    def top(lanes, parameter="LANES"):
        return (f"`ifndef SPLITTER_LANES\n`define SPLITTER_LANES {lanes}\n`endif\n\n"
                f"module stripe_splitter #(\n    parameter int {parameter} = `SPLITTER_LANES\n) (\n);\nendmodule\n")

    def test_top_parameter(self):
        self.assertEqual(self.parse(self.top(13)), 13)

    def test_missing_parameter_stops(self):
        with self.assertRaises(SystemExit):
            self.parse(self.top(12, parameter="WIDTH"))
        with self.assertRaises(SystemExit):
            self.parse(self.top(20))
        with self.assertRaises(SystemExit):
            self.parse("module stripe_splitter #(\n    parameter int LANES = 12\n) (\n);\nendmodule\n")


class Tracks(unittest.TestCase):

    def test_centre_sample_through_window(self):
        # columns alternate 0 and 64, rows add 64 on odd rows
        ingress = [packet(0, offset_x=1 << 14, offset_y=1 << 14)]
        for group in range(2):
            for word_row in range(16):
                halves = []
                for half in range(2):
                    pixels = bytearray(8)
                    for row in range(2):
                        for column in range(4):
                            pixels[4 * row + column] = 64 * (column & 1) + 64 * row
                    halves.append(int.from_bytes(pixels, "little"))
                ingress.append((0, halves[0] | halves[1] << 64))
        x, y = origin(0, 0)
        tracks = [(1, encode_track(0, 0, 1, x, y))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual(egress[0][1] & 0xF, 4)

    def test_twelve_lane_padding(self):
        ingress = [packet(0, step_x=1024, scale=128)] + flat_group(128) * 4
        x, y = origin(0, 4)
        tracks = [(4, encode_track(0, 0, 5, x, y))]
        egress, error = StripeSplitter(12).run(ingress, tracks)
        self.assertEqual(len(egress), 4)
        self.assertEqual([start for start, _ in egress], [True, False, False, False])
        self.assertEqual(egress[-1][1], 0x0000888888888888)
        self.assertEqual(pack_samples([8] * 60)[-1], 0x0000888888888888)

    def test_twelve_lane_row_split(self):
        # 342 cycles a row are sent as two tracks of 171, and the second
        # starts at beam 2052, 513/512 pixel on at step 16
        ingress = [packet(0, step_x=16, scale=128)] + flat_group(128) * 2
        x, y = origin(0, 4)
        tracks = [(1, encode_track(0, 0, 171, x, y)),
                  (1, encode_track(0, 0, 171, x + 2052 * 16 // 64, y))]
        egress, error = StripeSplitter(12).run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual(len(egress), 2 * 129)
        self.assertEqual([index for index, (start, _) in enumerate(egress) if start], [0, 129])
        for first in (0, 129):
            words = [data for _, data in egress[first:first + 129]]
            self.assertEqual(words[:128], [0x8888888888888888] * 128)
            self.assertEqual(words[128], 0x0000000000008888)

    def test_window_lap_fails(self):
        ingress = [packet(0, step_x=1 << 11, scale=128)] + flat_group(255) * 32
        x, y = origin(8, 4)
        tracks = [(32, encode_track(0, 0, 256, x, y))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(error, 1)
        # cycle 247 needs column 256 (lane 15 at 255.94 plus its right tap)
        self.assertEqual(egress[246][1], 0xFFFFFFFFFFFFFFFF)
        self.assertEqual(egress[247][1], 0)
        self.assertEqual(egress[255][1], 0)

    def test_release_out_of_range(self):
        ingress = [packet(0, step_x=1024)] + flat_group(16) * 4
        x, y = origin(0, 4)
        tracks = [(2, encode_track(0, 40, 1, x, y))]
        model = StripeSplitter()
        egress, error = model.run(ingress, tracks)
        self.assertEqual(error, 1)
        self.assertEqual(egress[0][1], 0x1111111111111111)
        self.assertEqual(model.release_log[-1], (0, 0))

    def test_update_after_wrap(self):
        # pass 3 gets scale 0.5 at group 2, then pass 0 slides the release
        # pointer to 73 (9 after the wrap), past the group twice over
        ingress = [packet(0, scale=128), packet(3, scale=128)]
        ingress += flat_group(128) * 2
        ingress += [packet(3, scale=64)]
        ingress += flat_group(128) * 80
        tracks = [(1, encode_track(3, 0, 1, *origin(0, 4)))]
        for group in range(2, 73):
            column = 8 * group
            tracks.append((group + 1, encode_track(0, (group + 1) % 64, 1,
                                                   *origin(column % 512, 4))))
        pass_three = encode_track(3, 9, 1, *origin((8 * 74) % 512, 4))
        tracks.append((75, pass_three))

        model = StripeSplitter()
        egress, error = model.run(ingress, tracks[:-1])
        self.assertEqual(error, 0)
        self.assertEqual([update.group for update in model.outstanding(3)], [2])
        self.assertEqual(model.release_log[-1], (9, 73))
        # the 6-bit field of group 74 reads 10, which is behind group 2 when
        # counted from the pointer at 9
        self.assertLess((10 - 9) % 64, (2 - 9) % 64)

        model = StripeSplitter()
        egress, error = model.run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual(egress[0][1], 0x8888888888888888)
        self.assertEqual(egress[-1][1], 0x4444444444444444)


class PassTable(unittest.TestCase):

    # Flat pixels of 128 give gray (scale + 8) // 16 on every lane.
    @staticmethod
    def word(gray):
        return int(f"{gray:x}" * 16, 16)

    @staticmethod
    def pass_zero_steps(first, last):
        """One-cycle pass-0 tracks that move the release pointer a group at
        a time."""
        return [(group + 1, encode_track(0, group % 64, 1, *origin((8 * group) % 512, 4)))
                for group in range(first, last + 1)]

    def test_second_update_does_not_stop_writer(self):
        # The second pass-0 packet is held beside the first rather than in
        # the ingress domain, so the track at group 1 is reached.
        ingress = [packet(0, scale=128)] + flat_group(128) + [packet(0, scale=64)]
        ingress += flat_group(128)
        tracks = [(2, encode_track(0, 0, 1, *origin(8, 4)))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(egress, [(True, self.word(4))])

    def test_same_tag_one_lap_later(self):
        # Packets at groups 4 and 68 carry the same 6-bit tag. The track at
        # group 61 must keep the first (13), not take the second (8).
        ingress = [packet(0, scale=128), packet(3, scale=40)]
        ingress += flat_group(128) * 4 + [packet(3, scale=200)]
        ingress += flat_group(128) * 64 + [packet(3, scale=120)]
        ingress += flat_group(128) * 3
        tracks = [(3, encode_track(3, 0, 1, *origin(16, 4)))]
        tracks += self.pass_zero_steps(2, 60)
        tracks.append((71, encode_track(3, 61, 1, *origin(8 * 61, 4))))
        tracks.append((71, encode_track(3, 68, 1, *origin((8 * 68) % 512, 4))))
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual(egress[0][1], self.word(3))
        self.assertEqual(egress[-2][1], self.word(13))
        self.assertEqual(egress[-1][1], self.word(8))

    def test_idle_pass_updated_twice(self):
        # Pass 3 gets two updates and no track, which neither stops the
        # writer nor delays the pass-0 update at group 8.
        ingress = [packet(0, scale=128), packet(3, scale=40)] + flat_group(128) * 4
        ingress += [packet(3, scale=200)] + flat_group(128) * 4
        ingress += [packet(0, scale=200)] + flat_group(128) * 6
        tracks = [(4, encode_track(0, 0, 2, *origin(8, 4))),
                  (10, encode_track(0, 4, 4, *origin(64, 4)))]
        model = StripeSplitter()
        egress, error = model.run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual([data for _, data in egress],
                         [self.word(8)] * 2 + [self.word(13)] * 4)
        self.assertEqual([update.group for update in model.outstanding(3)], [0, 4])

    def test_waiting_update_taken_directly(self):
        # Updates at groups 2 and 4 are both held. A track at group 5 takes
        # the later one, and a following track at group 2 keeps it.
        ingress = flat_group(128) * 2 + [packet(0, scale=40)]
        ingress += flat_group(128) * 2 + [packet(0, scale=200)] + flat_group(128) * 4
        tracks = [(6, encode_track(0, 2, 1, *origin(40, 4))),
                  (6, encode_track(0, 2, 1, *origin(16, 4)))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual([data for _, data in egress], [self.word(13)] * 2)

    def test_same_group_replaces_waiting(self):
        # A packet of another pass between the two pass-0 packets at group 4
        # leaves them in one group, so the second replaces the first.
        ingress = [packet(0, scale=128), packet(1, scale=128)] + flat_group(128) * 2
        ingress += [packet(0, scale=40)] + flat_group(128) * 2
        ingress += [packet(0, scale=200), packet(1, scale=64), packet(0, scale=96)]
        ingress += flat_group(128) * 2
        tracks = [(3, encode_track(0, 2, 1, *origin(16, 4))),
                  (5, encode_track(0, 4, 1, *origin(32, 4))),
                  (5, encode_track(1, 4, 1, *origin(32, 4)))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual([data for _, data in egress],
                         [self.word(3), self.word(6), self.word(4)])

    def test_third_update_is_refused(self):
        # Pass 0 holds updates from groups 0 and 2 when one from group 4
        # comes, with no track and no release move in between.
        ingress = [packet(0, scale=128)] + flat_group(128) * 2 + [packet(0, scale=40)]
        ingress += flat_group(128) * 2 + [packet(0, scale=200)] + flat_group(128) * 2
        tracks = [(6, encode_track(0, 5, 1, *origin(40, 4)))]
        with self.assertRaises(CaseError):
            StripeSplitter().run(ingress, tracks)

    def test_third_update_after_track(self):
        # The same stream with a pass-0 track at group 1 before the third
        # packet takes the first update, so the third is the second held.
        ingress = [packet(0, scale=128)] + flat_group(128) * 2 + [packet(0, scale=40)]
        ingress += flat_group(128) * 2 + [packet(0, scale=200)] + flat_group(128) * 2
        tracks = [(2, encode_track(0, 1, 1, *origin(8, 4))),
                  (6, encode_track(0, 5, 1, *origin(40, 4)))]
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual([data for _, data in egress], [self.word(8), self.word(13)])

    def test_third_update_after_window(self):
        # Pass 3 holds updates from groups 0 and 1. Its third comes at group
        # 34, which the writer reaches only once the release pointer is at 2.
        ingress = [packet(0, scale=128), packet(3, scale=128)] + flat_group(128)
        ingress += [packet(3, scale=40)] + flat_group(128) * 33
        ingress += [packet(3, scale=200)] + flat_group(128) * 2
        tracks = self.pass_zero_steps(0, 33)
        tracks.append((35, encode_track(3, 33, 1, *origin(8 * 33, 4))))
        tracks.append((36, encode_track(3, 34, 1, *origin(8 * 34, 4))))
        egress, error = StripeSplitter().run(ingress, tracks)
        self.assertEqual(error, 0)
        self.assertEqual(egress[-2][1], self.word(3))
        self.assertEqual(egress[-1][1], self.word(13))

        # at group 32 the release pointer may still be at 0
        early = ingress[:2 + 16 + 1 + 16 * 31] + [packet(3, scale=200)] + flat_group(128) * 4
        with self.assertRaises(CaseError):
            StripeSplitter().run(early, tracks)

    def test_track_at_tag_before_group(self):
        # A pass-0 track at group 2 offered before group 2 is complete may
        # start before or after the packet at group 2 arrives.
        ingress = [packet(0, scale=128)] + flat_group(128) * 2 + [packet(0, scale=40)]
        ingress += flat_group(128) * 2
        tracks = [(2, encode_track(0, 0, 1, *origin(16, 4)))]
        with self.assertRaises(CaseError):
            StripeSplitter().run(ingress, tracks)


if __name__ == "__main__":
    unittest.main()
