# ============================================================================
# stripe_model.py : bit-exact reference model of stripe_splitter
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BANKS = 8
BANK_WORDS = 128
WORDS_PER_GROUP = 16
WINDOW_GROUPS = 32
POINTER_MODULUS = 64
COORD_MASK = (1 << 24) - 1
TOP_RTL = Path(__file__).resolve().parent.parent / "rtl" / "stripe_splitter.sv"

# Pipeline overlap allowed for when a release move or a packet can land
# relative to the next track. Kept at the full track latency on purpose, so a
# case that passes the determinism checks holds for any legal pipelining.
OVERLAP_CYCLES = 12


class CaseError(Exception):
    """The stimulus breaks a stream rule or depends on crossing latency."""


def design_lanes(path=TOP_RTL):
    """Default lane count of the top module, from its SPLITTER_LANES define."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(r"\bmodule\s+stripe_splitter\s*#\s*\((.*?)\)\s*\(", text, re.DOTALL)
    found = header and re.search(r"\bparameter\s+int\s+LANES\s*=\s*`SPLITTER_LANES\b", header.group(1))
    default = re.search(r"`define\s+SPLITTER_LANES\s+(\d+)\b", text)
    if not found or not default:
        raise SystemExit(f"{path}: no 'parameter int LANES = `SPLITTER_LANES' with a default define")
    lanes = int(default.group(1))
    if not 12 <= lanes <= 16:
        raise SystemExit(f"{path}: LANES = {lanes} is outside 12 to 16")
    return lanes


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def step_limits(lanes):
    span = lanes - 1
    return (11 * 32768) // span, 32767 // span


@dataclass(frozen=True)
class Entry:
    step_x: int = 0
    step_y: int = 0
    offset_x: int = 0
    offset_y: int = 0
    scale: int = 0


def decode_packet(data, lanes):
    step_x_max, step_y_max = step_limits(lanes)
    step_x = (data >> 8) & 0xFFFF
    step_y = signed16(data >> 24)
    entry = Entry(
        step_x=min(step_x, step_x_max),
        step_y=max(-step_y_max, min(step_y, step_y_max)),
        offset_x=(data >> 40) & 0xFFFFFF,
        offset_y=(data >> 64) & 0xFFFFFF,
        scale=(data >> 88) & 0xFF,
    )
    return data & 3, entry


def encode_packet(pass_number, step_x, step_y, offset_x, offset_y, scale):
    return ((pass_number & 3)
            | (step_x & 0xFFFF) << 8
            | (step_y & 0xFFFF) << 24
            | (offset_x & 0xFFFFFF) << 40
            | (offset_y & 0xFFFFFF) << 64
            | (scale & 0xFF) << 88)


@dataclass(frozen=True)
class Track:
    pass_number: int
    release: int
    length: int
    origin_x: int
    origin_y: int

    @property
    def start_group(self):
        return (self.origin_x >> 12) & 0x3F


def decode_track(word):
    return Track(
        pass_number=word & 3,
        release=(word >> 2) & 0x3F,
        length=((word >> 8) & 0xFF) + 1,
        origin_x=(word >> 16) & 0x3FFFF,
        origin_y=(word >> 34) & 0x3FFF,
    )


def encode_track(pass_number, release, length, origin_x, origin_y):
    if not 1 <= length <= 256:
        raise ValueError("track length out of range")
    return ((pass_number & 3)
            | (release & 0x3F) << 2
            | (length - 1) << 8
            | (origin_x & 0x3FFFF) << 16
            | (origin_y & 0x3FFF) << 34)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def gray_level(p00, p10, p01, p11, fx, fy, scale):
    h0 = p00 * (32 - fx) + p10 * fx
    h1 = p01 * (32 - fx) + p11 * fx
    v = h0 * (32 - fy) + h1 * fy
    d = v * scale
    return min(15, (d + (1 << 20)) >> 21)


def bank_location(column, row):
    block_column = column >> 2
    block_row = row >> 1
    bank = (block_column + 4 * block_row) % BANKS
    address = (block_row << 3) | (block_column >> 3)
    byte = 4 * (row & 1) + (column & 3)
    return bank, address, byte


def lane_positions(entry, track, lanes, cycle):
    base_x = entry.offset_x + (track.origin_x << 6)
    base_y = entry.offset_y + (track.origin_y << 6)
    positions = []
    for lane in range(lanes):
        step = lane + cycle * lanes
        x = (base_x + step * entry.step_x) & COORD_MASK
        y = (base_y + step * entry.step_y) & COORD_MASK
        positions.append((x, y))
    return positions


def needed_span(positions):
    first_x, first_y = positions[0]
    last_x, last_y = positions[-1]
    first_column = first_x >> 15
    last_column = ((last_x >> 15) + 1) & 0x1FF
    return first_column, last_column, first_y >> 15, last_y >> 15


def span_passes(span, release, fill):
    first_column, last_column, row_first, row_last = span
    used = (fill - release) % POINTER_MODULUS
    groups_ok = all(((column >> 3) - release) % POINTER_MODULUS < used
                    for column in (first_column, last_column))
    return groups_ok and row_first <= 30 and row_last <= 30


def pack_samples(samples):
    words = []
    for start in range(0, len(samples), 16):
        word = 0
        for nibble, sample in enumerate(samples[start:start + 16]):
            word |= sample << (4 * nibble)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

@dataclass
class Update:
    entry: Entry
    group: int
    used_by: int = None


class StripeSplitter:
    def __init__(self, lanes=16):
        if not 12 <= lanes <= 16:
            raise ValueError("LANES must be 12 to 16")
        self.lanes = lanes
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.current = [Entry() for _ in range(4)]
        self.updates = [[] for _ in range(4)]
        self.same_group = [False] * 4
        self.trk_error = 0

        # ingress side
        self.ingress = []
        self.position = 0
        self.word_in_group = 0
        self.fill = 0

        # core side: release state after each track, as (pointer, unwrapped)
        self.release_log = [(0, 0)]
        self.track_lengths = []
        self.track_entries = []
        self.error_causes = []
        self.target = 0

    # ---- ingress ------------------------------------------------------------

    def _window_full(self):
        return self.fill - self.release_log[-1][1] >= WINDOW_GROUPS

    def _write_pixel_word(self, data):
        ring_group = self.fill % WINDOW_GROUPS
        block_row = self.word_in_group
        for half in range(2):
            block_column = 2 * ring_group + half
            bank = (block_column + 4 * block_row) % BANKS
            address = (block_row << 3) | (block_column >> 3)
            self.banks[bank][address] = (data >> (64 * half)) & ((1 << 64) - 1)
        self.same_group = [False] * 4
        self.word_in_group += 1
        if self.word_in_group == WORDS_PER_GROUP:
            self.word_in_group = 0
            self.fill += 1

    def outstanding(self, pass_number):
        return [update for update in self.updates[pass_number] if update.used_by is None]

    def _earliest_state(self, group):
        """First release state under which the writer can reach a group."""
        state = 0
        while self.release_log[state][1] + WINDOW_GROUPS < group:
            state += 1
        return state

    def _take_packet(self, data):
        pass_number, entry = decode_packet(data, self.lanes)
        history = self.updates[pass_number]

        # same group replaces the newest
        if self.same_group[pass_number] and self.outstanding(pass_number):
            history[-1].entry = entry
            return
        self.same_group[pass_number] = True

        # third update from a new group
        # A packet that finds two updates of its pass held waits at the core
        # and stops the next packet at the port, so it is refused. Tracks
        # before it in the case count as started, while the release pointer is
        # the one of the earliest state under which the writer can reach it.
        released = self.release_log[self._earliest_state(self.fill)][1]
        if self.fill > released:
            held = self.outstanding(pass_number)
            later = sum(1 for update in held if update.group > released)
            reached = any(update.group <= released for update in held)
            if later + reached >= 2:
                groups = " and ".join(str(update.group) for update in held)
                raise CaseError(
                    f"pass {pass_number} packet at group {self.fill} meets updates held"
                    f" from groups {groups} with the release pointer at {released}")
        history.append(Update(entry, self.fill))

    def _step_writer(self):
        """Take the next ingress word. Returns False when the writer waits."""
        if self.position >= len(self.ingress):
            return False
        kind, data = self.ingress[self.position]
        if kind == 0:
            if self._window_full():
                return False
            self._write_pixel_word(data)
        elif kind == 1:
            self._take_packet(data)
        self.position += 1
        return True

    def _advance(self, need):
        while self.fill < need:
            if not self._step_writer():
                raise CaseError(
                    f"writer stopped at group {self.fill} word {self.word_in_group}"
                    f" before need {need} (ingress word {self.position})")

    def _reach(self):
        """Highest fill the writer can reach before the release pointer moves
        again, and the packets it can take on the way."""
        fill = self.fill
        word = self.word_in_group
        limit = self.release_log[-1][1] + WINDOW_GROUPS
        packets = []
        for kind, data in self.ingress[self.position:]:
            if kind == 0:
                if fill >= limit:
                    break
                word += 1
                if word == WORDS_PER_GROUP:
                    word = 0
                    fill += 1
            elif kind == 1:
                pass_number, _ = decode_packet(data, self.lanes)
                packets.append((pass_number, fill))
        return fill, packets

    # ---- release state candidates -------------------------------------------

    def _states(self, cycle, need):
        """Release states that can be in force at a cycle of the next track.

        State m holds the moves of the first m tracks. A track's move is
        certain only once enough later cycles have gone by, and a state that
        keeps the writer short of the track's need cannot be in force.
        """
        latest = len(self.release_log) - 1
        elapsed = cycle
        earliest = 0
        for index in range(latest - 1, -1, -1):
            if elapsed >= OVERLAP_CYCLES:
                earliest = index + 1
                break
            elapsed += self.track_lengths[index]
        return [state for state in range(earliest, latest + 1)
                if self.release_log[state][1] + WINDOW_GROUPS >= need]

    def _fills(self, state, need, fill_max):
        return need, min(fill_max, self.release_log[state][1] + WINDOW_GROUPS)

    def _start_group(self, track, state):
        """Start group of a track counted without wrapping, from the release
        pointer of a state."""
        pointer, unwrapped = self.release_log[state]
        return unwrapped + (track.start_group - pointer) % POINTER_MODULUS

    def _choice(self, track, state):
        """Index of the newest held update that applies to a track, or None.

        An update applies from the first track of its pass that starts in its
        group or later, counting groups without wrapping, and to every later
        track of that pass.
        """
        start = self._start_group(track, state)
        chosen = None
        for position, update in enumerate(self.updates[track.pass_number]):
            if update.used_by is None and update.group <= start:
                chosen = position
        return chosen

    def _one_outcome(self, outcomes, what):
        if len(set(outcomes)) != 1:
            raise CaseError(f"{what} depends on crossing latency")
        return outcomes[0]

    # ---- core ---------------------------------------------------------------

    def _track(self, index, need, track):
        self._advance(need)
        fill_max, reachable = self._reach()
        start_states = self._states(-3, need)

        # release field range
        accepted = self._one_outcome(
            [(track.release - self.target) % POINTER_MODULUS
             <= (fill - self.target) % POINTER_MODULUS
             for state in start_states for fill in self._fills(state, need, fill_max)],
            f"track {index} release range check")
        if accepted:
            self.target = track.release
        else:
            self.trk_error = 1
            self.error_causes.append((index, "release"))

        # configuration
        pass_number = track.pass_number
        for number, group in reachable:
            if number != pass_number:
                continue
            if any(group <= self._start_group(track, state) for state in start_states
                   if self.release_log[state][1] + WINDOW_GROUPS >= group):
                raise CaseError(f"track {index} may or may not see the packet at group {group}")
        chosen = self._one_outcome(
            [self._choice(track, state) for state in start_states],
            f"track {index} configuration choice")
        if chosen is not None:
            history = self.updates[pass_number]
            for update in history[:chosen + 1]:
                if update.used_by is None:
                    update.used_by = index
            self.current[pass_number] = history[chosen].entry
        entry = self.current[pass_number]
        self.track_entries.append(entry)

        # cycles
        samples = []
        for cycle in range(track.length):
            positions = lane_positions(entry, track, self.lanes, cycle)
            span = needed_span(positions)
            states = self._states(cycle, need)
            passes = self._one_outcome(
                [span_passes(span, self.release_log[state][0], fill)
                 for state in states for fill in self._fills(state, need, fill_max)],
                f"track {index} cycle {cycle} window check")
            if passes:
                samples.extend(self._sample(x, y, entry.scale) for x, y in positions)
            else:
                samples.extend([0] * self.lanes)
                self.trk_error = 1
                self.error_causes.append((index, cycle))

        # release move after the last read
        pointer, unwrapped = self.release_log[-1]
        if accepted:
            unwrapped += (track.release - pointer) % POINTER_MODULUS
            pointer = track.release
        self.release_log.append((pointer, unwrapped))
        self.track_lengths.append(track.length)

        words = pack_samples(samples)
        return [(position == 0, word) for position, word in enumerate(words)]

    def _pixel(self, column, row):
        bank, address, byte = bank_location(column & 0xFF, row & 0x1F)
        return (self.banks[bank][address] >> (8 * byte)) & 0xFF

    def _sample(self, x, y, scale):
        column = (x >> 15) & 0xFF
        row = (y >> 15) & 0x1F
        fx = (x >> 10) & 0x1F
        fy = (y >> 10) & 0x1F
        return gray_level(
            self._pixel(column, row), self._pixel(column + 1, row),
            self._pixel(column, row + 1), self._pixel(column + 1, row + 1),
            fx, fy, scale)

    def run(self, ingress, tracks):
        """ingress: list of (pix_tag, pix_data); tracks: list of (need, trk_word).

        Returns the expected egress words as (egr_start, egr_data) and the
        final trk_error.
        """
        self.ingress = list(ingress)
        egress = []
        for index, (need, word) in enumerate(tracks):
            egress.extend(self._track(index, need, decode_track(word)))

        # rest of the stream, for the packet rules
        while self._step_writer():
            pass
        return egress, self.trk_error


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def _hex_lines(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(stem):
    ingress = []
    for value in _hex_lines(f"{stem}.ingress.hex"):
        if value >> 130 == 0:
            break
        ingress.append(((value >> 128) & 3, value & ((1 << 128) - 1)))
    tracks = []
    for value in _hex_lines(f"{stem}.tracks.hex"):
        if value >> 60 == 0:
            break
        tracks.append(((value >> 48) & 0xFFF, value & ((1 << 48) - 1)))
    egress = []
    error = None
    for value in _hex_lines(f"{stem}.egress.hex"):
        if value >> 64 == 0:
            error = value & 1
            break
        egress.append((value >> 64 == 3, value & ((1 << 64) - 1)))
    return ingress, tracks, egress, error


def main():
    parser = argparse.ArgumentParser(description="Check a directed case against the model.")
    parser.add_argument("cases", nargs="+", help="case stem, for example tests/cases/workload")
    parser.add_argument("--lanes", type=int, help="default: LANES of rtl/stripe_splitter.sv")
    arguments = parser.parse_args()
    lanes = arguments.lanes or design_lanes()

    failed = False
    for stem in arguments.cases:
        ingress, tracks, expected, expected_error = read_case(stem)
        egress, error = StripeSplitter(lanes).run(ingress, tracks)
        same = egress == expected and error == expected_error
        failed |= not same
        print(f"{stem}: {len(tracks)} tracks, {len(egress)} words, trk_error {error}: "
              f"{'match' if same else 'MISMATCH'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
