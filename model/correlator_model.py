# ===========================================================================
# correlator_model.py : stub correlator reference model
# ===========================================================================

import bisect
import copy
import math
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

COLUMNS               = 120
ROWS                  = 16
QUARTERS              = 4
QUARTER_COLUMNS       = 30
VISIBLE_COLUMNS       = 34
QUARTER_CENTROIDS     = 60
LANES                 = 8
CANDIDATES_PER_ROW    = 3
STUBS_PER_SLOT        = 2
STUBS_PER_CROSSING    = 4
DEFAULT_SLOTS         = 6

EMPTY_STRIP           = 0x100
EMPTY_STUB            = 0xFFFF
FIRST_EMPTY_CODE      = 240

L1_DEPTH              = 512
LATENCY_MIN           = 3
LATENCY_RESET         = 500
DERANDOMIZER_FRAMES   = 6
FRAME_START_DELAY     = 4
BROADCAST_EXTRA       = 0
STRIP_STORE_DELAY     = 4
READ_EDGE_DELAY       = 2
HEADER_MARK           = 0xA
EMPTY_COUNT_LIMIT     = 512
COUNTER_SATURATION    = 255

# Crossing counter during crossing 0. The power-on reset is released in
# cycle -13, and the first load at edge -10 starts phase 2, so the first
# step is at edge -9, the start of crossing -3.
COUNTER_AT_CROSSING_0 = 4

# Phase register value held in reset, so that the first edge after the
# release starts phase 2 and the second starts phase 0.
PHASE_RESET           = 1

# Crossings with free results around an out-of-step crossing_sync pulse in
# crossing p: from p - 5 to one crossing after the last cycle in which the
# phase register disagrees with the crossing grid (p + 2 for a single pulse
# in phase 1 or 2 with the regular pulses going on).
PULSE_FREE_BEFORE     = 5
PULSE_FREE_AFTER      = 1


def signed5(value):
    value &= 0x1F
    return value - 32 if value & 0x10 else value


def list_words(slots):
    return math.ceil((10 * slots + 5) / 16)


def frame_length(slots):
    return 6 + 4 * list_words(slots)


# ---------------------------------------------------------------------------
# Quarter registers (section 6.3)
# ---------------------------------------------------------------------------

MASK_REGISTERS      = 68
ADDRESS_WIDTH_CUT   = 0x44
ADDRESS_WINDOW      = 0x45
ADDRESS_ROW_OFFSET  = 0x50
ADDRESS_QUARTER_ID  = 0x60

STATUS_DONE         = 0x01
STATUS_RESET        = 0x02
STATUS_UNMAPPED     = 0x03


class QuarterConfig:

    def __init__(self):
        self.reset()

    def reset(self):
        self.mask = [0] * MASK_REGISTERS
        self.width_cut = 3
        self.window = 3
        self.row_offset = [0] * ROWS
        self.row_masks = None

    def read(self, address, quarter, slots):
        if address < MASK_REGISTERS:
            return self.mask[address], STATUS_DONE
        if address == ADDRESS_WIDTH_CUT:
            return self.width_cut, STATUS_DONE
        if address == ADDRESS_WINDOW:
            return self.window, STATUS_DONE
        if ADDRESS_ROW_OFFSET <= address < ADDRESS_ROW_OFFSET + ROWS:
            return self.row_offset[address - ADDRESS_ROW_OFFSET], STATUS_DONE
        if address == ADDRESS_QUARTER_ID:
            return (quarter << 6) | (slots & 0xF), STATUS_DONE
        return 0x00, STATUS_UNMAPPED

    def write(self, address, data):
        if address < MASK_REGISTERS:
            self.mask[address] = data & 0xFF
            self.row_masks = None
        elif address == ADDRESS_WIDTH_CUT:
            self.width_cut = data & 0x3
        elif address == ADDRESS_WINDOW:
            self.window = data & 0x7
        elif ADDRESS_ROW_OFFSET <= address < ADDRESS_ROW_OFFSET + ROWS:
            self.row_offset[address - ADDRESS_ROW_OFFSET] = data & 0x1F
        else:
            return STATUS_UNMAPPED
        return STATUS_DONE

    def offset(self, row):
        return signed5(self.row_offset[row])

    def row_mask(self, row):
        if self.row_masks is None:
            self.row_masks = [0] * ROWS
            for index in range(ROWS * VISIBLE_COLUMNS):
                if self.mask[index // 8] >> (index % 8) & 1:
                    self.row_masks[index % ROWS] |= 1 << (index // ROWS)
        return self.row_masks[row]


def mask_location(quarter, column, row):
    """Register address and bit of a global pixel in one quarter's mask."""
    local = column - QUARTER_COLUMNS * quarter
    index = ROWS * (local + 2) + row
    return index // 8, index % 8


def quarters_seeing(column):
    return [q for q in range(QUARTERS)
            if QUARTER_COLUMNS * q - 2 <= column <= QUARTER_COLUMNS * q + 31]


# ---------------------------------------------------------------------------
# Top registers (section 6.4)
# ---------------------------------------------------------------------------

ADDRESS_LANE             = 0x00
ADDRESS_OFFSET_LOW       = 0x08
ADDRESS_OFFSET_HIGH      = 0x09
ADDRESS_LATENCY_LOW      = 0x0A
ADDRESS_LATENCY_HIGH     = 0x0B
ADDRESS_TRIGGER_DROPPED  = 0x10
ADDRESS_SYNC_ERRORS      = 0x11
ADDRESS_STATUS           = 0x12


class TopConfig:

    def __init__(self):
        self.reset()

    def reset(self):
        self.lane = [0] * LANES
        self.offset_low = 0
        self.offset_high = 0
        self.latency_low = LATENCY_RESET & 0xFF
        self.latency_high = LATENCY_RESET >> 8

    def rotation(self, lane):
        return self.lane[lane] & 0x7

    def delay(self, lane):
        return (self.lane[lane] >> 4) & 0x7

    def latency(self):
        return (self.latency_high << 8) | self.latency_low

    def effective_latency(self):
        return max(self.latency(), LATENCY_MIN)

    def offsets(self):
        return signed5(self.offset_low), signed5(self.offset_high)

    def read(self, address, counters):
        if ADDRESS_LANE <= address < ADDRESS_LANE + LANES:
            return self.lane[address - ADDRESS_LANE], STATUS_DONE
        if address == ADDRESS_OFFSET_LOW:
            return self.offset_low, STATUS_DONE
        if address == ADDRESS_OFFSET_HIGH:
            return self.offset_high, STATUS_DONE
        if address == ADDRESS_LATENCY_LOW:
            return self.latency_low, STATUS_DONE
        if address == ADDRESS_LATENCY_HIGH:
            return self.latency_high, STATUS_DONE
        if address == ADDRESS_TRIGGER_DROPPED:
            return counters["dropped"], STATUS_DONE
        if address == ADDRESS_SYNC_ERRORS:
            return counters["sync_errors"], STATUS_DONE
        if address == ADDRESS_STATUS:
            return counters["status"], STATUS_DONE
        return 0x00, STATUS_UNMAPPED

    def write(self, address, data):
        if ADDRESS_LANE <= address < ADDRESS_LANE + LANES:
            self.lane[address - ADDRESS_LANE] = data & 0x77
        elif address == ADDRESS_OFFSET_LOW:
            self.offset_low = data & 0x1F
        elif address == ADDRESS_OFFSET_HIGH:
            self.offset_high = data & 0x1F
        elif address == ADDRESS_LATENCY_LOW:
            self.latency_low = data & 0xFF
        elif address == ADDRESS_LATENCY_HIGH:
            self.latency_high = data & 0x1
        else:
            return STATUS_UNMAPPED
        return STATUS_DONE


class ChipConfig:
    """Top registers and the four quarters' registers."""

    def __init__(self):
        self.top = TopConfig()
        self.quarter = [QuarterConfig() for _ in range(QUARTERS)]

    def reset(self):
        self.top.reset()
        for quarter in self.quarter:
            quarter.reset()

    def write(self, target, address, data):
        if target == "top":
            return self.top.write(address, data)
        return self.quarter[target].write(address, data)


def hop_target(hop):
    """Ring position to register block: hop 0 is the top, hop 1 u_quarter_3."""
    return "top" if hop == 0 else QUARTERS - hop


# ---------------------------------------------------------------------------
# Hits
# ---------------------------------------------------------------------------

def hit_rows(pixels):
    rows = [0] * ROWS
    for column, row in pixels:
        rows[row] |= 1 << column
    return rows


def runs(bits):
    while bits:
        first = (bits & -bits).bit_length() - 1
        shifted = bits >> first
        length = ((shifted + 1) & ~shifted).bit_length() - 1
        yield first, first + length - 1
        bits &= ~(((1 << length) - 1) << first)


# ---------------------------------------------------------------------------
# Pixel mask, row clustering and ownership (sections 4.2, 4.3)
# ---------------------------------------------------------------------------

def visible_row(row_bits, quarter):
    shift = QUARTER_COLUMNS * quarter - 2
    bits = row_bits >> shift if shift >= 0 else row_bits << -shift
    return bits & ((1 << VISIBLE_COLUMNS) - 1)


def cluster_flags(rows, quarter, config):
    flags = []
    for row in range(ROWS):
        bits = visible_row(rows[row], quarter) & ~config.row_mask(row)
        owned = set()
        for first, last in runs(bits):
            if last - first + 1 > config.width_cut:
                continue
            centroid = (first - 2) + (last - 2)
            if 0 <= centroid < QUARTER_CENTROIDS:
                owned.add(centroid)
        flags.append(owned)
    return flags


# ---------------------------------------------------------------------------
# z merge (section 4.4)
# ---------------------------------------------------------------------------

def z_merge(flags):
    def flag(row, centroid):
        return 0 <= row < ROWS and centroid in flags[row]

    merged = []
    for row in range(ROWS):
        kept = [p for p in sorted(flags[row])
                if not flag(row - 1, p)
                and not (flag(row + 1, p) and flag(row + 2, p))]
        merged.append(kept)
    return merged


# ---------------------------------------------------------------------------
# Slot encoder (section 4.5)
# ---------------------------------------------------------------------------

def encode_slots(merged, slots):
    slot_list = []
    overflow = False
    for row in range(ROWS):
        candidates = merged[row]
        if len(candidates) > CANDIDATES_PER_ROW:
            overflow = True
        for centroid in candidates[:CANDIDATES_PER_ROW]:
            if len(slot_list) < slots:
                slot_list.append((row, centroid))
            else:
                overflow = True
    return slot_list, overflow


# ---------------------------------------------------------------------------
# L1 list (section 4.8)
# ---------------------------------------------------------------------------

def l1_list(slot_list, overflow, slots):
    value = 0
    for k, (row, centroid) in enumerate(slot_list):
        value |= ((row << 6) | centroid) << (10 * k)
    value |= len(slot_list) << (10 * slots)
    value |= int(overflow) << (10 * slots + 4)
    return value


# ---------------------------------------------------------------------------
# Correlation (section 4.6)
# ---------------------------------------------------------------------------

def correlate(slot_list, quarter, strips, config):
    matches = []
    for row, centroid in slot_list:
        pixel = QUARTER_CENTROIDS * quarter + centroid
        found = []
        for j, strip in enumerate(strips):
            if strip is None:
                continue
            bend = strip - pixel - config.offset(row)
            if -config.window <= bend <= config.window:
                found.append((abs(bend), j, bend))
        found.sort()
        matches.append([(j, bend) for _, j, bend in found[:STUBS_PER_SLOT]])
    return matches


# ---------------------------------------------------------------------------
# Stub selection and compaction (section 4.7)
# ---------------------------------------------------------------------------

def stub_word(pixel, row, bend):
    return (pixel << 8) | (row << 4) | (bend & 0xF)


def select_stubs(slot_list, matches, quarter, slots):
    stubs = []
    for (row, centroid), slot_matches in zip(slot_list, matches):
        pixel = QUARTER_CENTROIDS * quarter + centroid
        for _, bend in slot_matches:
            stubs.append(stub_word(pixel, row, bend))
    return stubs[:slots]


# ---------------------------------------------------------------------------
# Strip input (sections 5.1, 5.2)
# ---------------------------------------------------------------------------

def align_lane(sample, previous, rotation):
    return (((sample << 8) | previous) >> (8 - rotation)) & 0xFF


def correct_strip(word, offset_low, offset_high):
    if word >= FIRST_EMPTY_CODE:
        return None
    return word + (offset_low if word < 120 else offset_high)


def broadcast_code(corrected):
    return EMPTY_STRIP if corrected is None else corrected & 0x1FF


def strip_word(lane_words):
    value = 0
    for lane, word in enumerate(lane_words):
        value |= word << (8 * lane)
    return value


# ---------------------------------------------------------------------------
# Stub merge and stub lanes (section 5.6)
# ---------------------------------------------------------------------------

def merge_stubs(quarter_stubs):
    candidates = []
    for quarter, stubs in enumerate(quarter_stubs):
        for position, word in enumerate(stubs):
            candidates.append(((word >> 4) & 0xF, quarter, position, word))
    candidates.sort()
    chosen = [word for *_, word in candidates[:STUBS_PER_CROSSING]]
    return chosen + [EMPTY_STUB] * (STUBS_PER_CROSSING - len(chosen))


def stub_lane_value(words):
    value = 0
    for k, word in enumerate(words):
        value |= word << (16 * k)
    return value


# ---------------------------------------------------------------------------
# L1 frame (section 5.5)
# ---------------------------------------------------------------------------

def frame_words(read_address, empty, accepted, strips, lists, slots):
    words = [(HEADER_MARK << 12) | (int(empty) << 11) | read_address,
             accepted & 0xFFFF]
    if empty:
        return words + [0] * (frame_length(slots) - 2)
    for j in range(4):
        upper = (strips >> (16 * j)) & 0xFF
        lower = (strips >> (16 * j + 8)) & 0xFF
        words.append((upper << 8) | lower)
    for quarter in range(QUARTERS):
        for k in range(list_words(slots)):
            words.append((lists[quarter] >> (16 * k)) & 0xFFFF)
    return words


# ---------------------------------------------------------------------------
# One crossing, hits to stubs and L1 lists
# ---------------------------------------------------------------------------

@dataclass
class QuarterResult:
    slot_list: list
    overflow: bool
    l1_list: int
    stubs: list = field(default_factory=list)


def quarter_clusters(rows, quarter, config, slots):
    flags = cluster_flags(rows, quarter, config)
    merged = z_merge(flags)
    slot_list, overflow = encode_slots(merged, slots)
    return QuarterResult(slot_list, overflow,
                         l1_list(slot_list, overflow, slots))


def corrected_strips(lane_words, top):
    offset_low, offset_high = top.offsets()
    return [correct_strip(word, offset_low, offset_high)
            for word in lane_words]


def crossing(rows, lane_words, config, slots):
    """Stub lane value, quarter results and strip word of one crossing."""
    strips = corrected_strips(lane_words, config.top)
    results = []
    for quarter in range(QUARTERS):
        quarter_config = config.quarter[quarter]
        result = quarter_clusters(rows, quarter, quarter_config, slots)
        matches = correlate(result.slot_list, quarter, strips, quarter_config)
        result.stubs = select_stubs(result.slot_list, matches, quarter, slots)
        results.append(result)
    lanes = stub_lane_value(merge_stubs([r.stubs for r in results]))
    return lanes, results, strip_word(lane_words)


# ---------------------------------------------------------------------------
# Whole-matrix cross-check
# ---------------------------------------------------------------------------

def whole_matrix_flags(rows, masked, width_cut):
    """Row clusters of the full 120-column rows, as (row, global centroid)."""
    flags = set()
    for row in range(ROWS):
        bits = rows[row]
        for column, masked_row in masked:
            if masked_row == row:
                bits &= ~(1 << column)
        for first, last in runs(bits):
            if last - first + 1 <= width_cut:
                flags.add((row, first + last))
    return flags


def whole_matrix_centroids(rows, masked, width_cut):
    flags = whole_matrix_flags(rows, masked, width_cut)
    return {(row, h) for row, h in flags
            if (row - 1, h) not in flags
            and not ((row + 1, h) in flags and (row + 2, h) in flags)}


def masked_config(masked, width_cut):
    """Quarter registers with every masked pixel written in all its copies."""
    configs = [QuarterConfig() for _ in range(QUARTERS)]
    for config in configs:
        config.width_cut = width_cut
    for column, row in masked:
        for quarter in quarters_seeing(column):
            address, bit = mask_location(quarter, column, row)
            config = configs[quarter]
            config.write(address, config.mask[address] | 1 << bit)
    return configs


def quarter_centroids(rows, configs):
    found = set()
    flags = set()
    for quarter in range(QUARTERS):
        quarter_flags = cluster_flags(rows, quarter, configs[quarter])
        for row in range(ROWS):
            for centroid in quarter_flags[row]:
                flags.add((row, QUARTER_CENTROIDS * quarter + centroid))
        for row, kept in enumerate(z_merge(quarter_flags)):
            for centroid in kept:
                found.add((row, QUARTER_CENTROIDS * quarter + centroid))
    return flags, found


def cross_check(rows, masked=(), width_cut=3):
    """Per-quarter clustering against clustering of the whole matrix.

    Returns the differences as two sets (flags, merged centroids); both are
    empty when the quarters give exactly the whole-matrix result.
    """
    configs = masked_config(masked, width_cut)
    flags, found = quarter_centroids(rows, configs)
    reference_flags = whole_matrix_flags(rows, masked, width_cut)
    reference = whole_matrix_centroids(rows, masked, width_cut)
    return flags ^ reference_flags, found ^ reference


# ---------------------------------------------------------------------------
# Stimulus of a run
# ---------------------------------------------------------------------------

@dataclass
class Stimulus:
    slots: int = DEFAULT_SLOTS
    crossings: int = 0
    pixels: dict = field(default_factory=dict)
    samples: dict = field(default_factory=dict)
    triggers: set = field(default_factory=set)
    sync: dict = field(default_factory=dict)
    extra_sync: set = field(default_factory=set)
    core_resets: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    uncertain: set = field(default_factory=set)


@dataclass
class Frame:
    trigger: int
    start: int
    read_address: int
    empty: bool
    requested: int
    words: list
    certain: bool = True
    free: set = field(default_factory=set)
    start_free: bool = False
    start_held: bool = False
    index: int = 0
    reserve_index: int = 0

    @property
    def last_index(self):
        return self.index + len(self.words) - 1


# ---------------------------------------------------------------------------
# Configuration in force at every crossing
# ---------------------------------------------------------------------------

class ConfigHistory:
    """Register contents by crossing, from writes and core resets."""

    def __init__(self, writes, core_resets):
        events = []
        for order, (crossing_number, target, address, data) in \
                enumerate(writes):
            events.append((crossing_number, 1, order, target, address, data))
        for crossing_number, _, _ in core_resets:
            events.append((crossing_number, 0, 0, None, None, None))
        events.sort(key=lambda event: event[:3])
        config = ChipConfig()
        self.starts = [0]
        self.configs = [copy.deepcopy(config)]
        for crossing_number, kind, _, target, address, data in events:
            if kind == 0:
                config.reset()
            else:
                config.write(target, address, data)
            if self.starts[-1] == crossing_number:
                self.configs[-1] = copy.deepcopy(config)
            else:
                self.starts.append(crossing_number)
                self.configs.append(copy.deepcopy(config))

    def at(self, crossing_number):
        index = bisect.bisect_right(self.starts, crossing_number) - 1
        return self.configs[max(index, 0)]


# ---------------------------------------------------------------------------
# Crossing phase, counters and resets (sections 2.2, 2.3, 5.3, 5.4)
# ---------------------------------------------------------------------------

class Control:
    """Cycle by cycle state of the top's phase register and its counters.

    Cycle 0 is phase 0 of crossing 0. Every array holds the value of a
    register during that cycle.
    """

    def __init__(self, cycles, sync, core_resets, extra_sync=()):
        self.cycles = cycles
        self.in_reset = [False] * cycles
        self.resets = []
        for crossing_number, phase, length in core_resets:
            start = 3 * crossing_number + phase
            release = start + length
            # Registers hold reset values until the second edge after the
            # release, and load normally from the third.
            first_load = release + 3
            for cycle in range(start, min(first_load, cycles)):
                self.in_reset[cycle] = True
            self.resets.append((start, first_load))

        pulse = [cycle % 3 == 0 for cycle in range(cycles)]
        for crossing_number, phase in sync.items():
            if 3 * crossing_number < cycles:
                pulse[3 * crossing_number] = False
            if phase is not None and 3 * crossing_number + phase < cycles:
                pulse[3 * crossing_number + phase] = True
        for crossing_number, phase in extra_sync:
            if 3 * crossing_number + phase < cycles:
                pulse[3 * crossing_number + phase] = True
        self.pulse = pulse

        self.phase = [0] * cycles
        self.counter = [0] * cycles
        self.crossing_starts = [0] * cycles
        self.since_reset = [0] * cycles
        self.sync_errors = [0] * cycles
        self.aligned = [False] * cycles

        phase = 0
        counter = COUNTER_AT_CROSSING_0
        crossing_starts = 0
        since_reset = COUNTER_AT_CROSSING_0
        errors = 0
        aligned = True
        for cycle in range(cycles):
            if self.in_reset[cycle]:
                phase, counter, since_reset = PHASE_RESET, 0, 0
                errors, aligned = 0, False
            elif cycle > 0:
                ended = phase
                if pulse[cycle - 1]:
                    if aligned and phase != 0:
                        errors = min(errors + 1, COUNTER_SATURATION)
                    aligned = True
                    phase = 1
                else:
                    phase = (phase + 1) % 3
                if ended == 2:
                    counter = (counter + 1) % L1_DEPTH
                    since_reset = min(since_reset + 1, EMPTY_COUNT_LIMIT)
                if phase == 0:
                    crossing_starts += 1
            self.phase[cycle] = phase
            self.counter[cycle] = counter
            self.crossing_starts[cycle] = crossing_starts
            self.since_reset[cycle] = since_reset
            self.sync_errors[cycle] = errors
            self.aligned[cycle] = aligned

        self.boundaries = [edge for edge in range(1, cycles)
                           if self.phase[edge - 1] == 2
                           and not self.in_reset[edge - 1]
                           and not self.in_reset[edge]]

        self._reset_windows()
        self._pulse_windows()

    def _reset_windows(self):
        """Cycles after each core reset whose crossings are free.

        A release whose first load starts phase 2 on the crossing grid is in
        step, and the first crossing after it is processed like any other.
        Otherwise the crossings up to that of the aligning pulse are free.
        """
        self.disturbed = []
        self.last_empty = []
        for start, first_load in self.resets:
            if first_load % 3 == 2:
                end = first_load
            else:
                aligning = next((c for c in range(max(first_load - 1, 0),
                                                  self.cycles)
                                 if self.pulse[c]), self.cycles - 1)
                end = 3 * (aligning // 3) + 2
            self.disturbed.append((start, end))

            # Only hits sampled at a boundary of the top's reach the merged
            # flags, whichever level leaves reset first, so the lanes stay
            # empty up to the crossing before the one sampled at the first
            # boundary after the release.
            boundary = self.next_boundary(first_load)
            sampled = self.cycles if boundary is None else boundary
            self.last_empty.append(sampled // 3 - 1)

    def _pulse_windows(self):
        """Free crossings around each run of out-of-step cycles, as
        (pulse crossing, first free crossing, last free crossing)."""
        self.windows = []
        cycle = 0
        while cycle < self.cycles:
            if not self.out_of_step_at(cycle):
                cycle += 1
                continue
            first = cycle
            while cycle + 1 < self.cycles and self.out_of_step_at(cycle + 1):
                cycle += 1
            pulse_crossing = (first - 1) // 3
            self.windows.append((pulse_crossing,
                                 pulse_crossing - PULSE_FREE_BEFORE,
                                 cycle // 3 + PULSE_FREE_AFTER))
            cycle += 1

    def next_boundary(self, edge):
        """First crossing boundary (an edge that ends a phase 2 cycle) at or
        after the edge."""
        index = bisect.bisect_left(self.boundaries, edge)
        return self.boundaries[index] if index < len(self.boundaries) \
            else None

    def boundary_index(self, edge):
        """Index of the first boundary at or after the edge."""
        return bisect.bisect_left(self.boundaries, edge)

    def next_phase0(self, cycle):
        """First edge after the cycle that starts phase 0."""
        for edge in range(cycle + 1, self.cycles):
            if self.phase[edge] == 0 and not self.in_reset[edge]:
                return edge
        return None

    def out_of_step_at(self, cycle):
        return (not self.in_reset[cycle] and self.aligned[cycle]
                and self.phase[cycle] != cycle % 3)

    def in_step(self, cycle):
        return (0 <= cycle < self.cycles and not self.in_reset[cycle]
                and self.phase[cycle] == cycle % 3)

    def steady(self, first_cycle, last_cycle):
        """No core reset disturbs the cycles, and the phase register keeps
        to the crossing grid outside the pulse windows."""
        first_cycle = max(first_cycle, 0)
        for start, end in self.disturbed:
            if first_cycle <= end and last_cycle >= start:
                return False
        return all(self.in_step(c) or self.in_window(c // 3)
                   for c in range(first_cycle, last_cycle + 1))

    def in_window(self, crossing_number):
        return any(first <= crossing_number <= last
                   for _, first, last in self.windows)

    def l1_free(self, crossing_number):
        """l1_lane is free from the crossing after a pulse to the end of its
        window."""
        return any(pulse < crossing_number <= last
                   for pulse, _, last in self.windows)

    def meets_window(self, first_crossing, last_crossing):
        return any(first_crossing <= last and last_crossing >= first
                   for _, first, last in self.windows)

    def out_of_step(self, first_cycle, last_cycle):
        """An aligned phase register disagrees with the crossing grid."""
        return any(self.out_of_step_at(c)
                   for c in range(max(first_cycle, 0),
                                  min(last_cycle + 1, self.cycles)))

    def status(self, cycle):
        return int(self.aligned[cycle])


# ---------------------------------------------------------------------------
# Whole run
# ---------------------------------------------------------------------------

class Run:
    """Expected behaviour of the correlator for one stimulus."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.slots = stimulus.slots
        self.frame_length = frame_length(self.slots)
        self.end = stimulus.crossings
        self.horizon = self.end + 8 + DERANDOMIZER_FRAMES * self.frame_length
        self.control = Control(3 * self.horizon, stimulus.sync,
                               stimulus.core_resets, stimulus.extra_sync)
        self.history = ConfigHistory(stimulus.writes, stimulus.core_resets)
        self._crossings()
        self._lanes()
        self._l1_writes()
        self._triggers()

    def config_at(self, crossing_number):
        return self.history.at(crossing_number)

    def sample(self, crossing_number, lane):
        samples = self.stimulus.samples.get(crossing_number)
        return 0xFF if samples is None else samples[lane]

    def lane_words(self, crossing_number, top):
        words = []
        for lane in range(LANES):
            sampled = crossing_number + 2 - top.delay(lane)
            words.append(align_lane(self.sample(sampled, lane),
                                    self.sample(sampled - 1, lane),
                                    top.rotation(lane)))
        return words

    # Data path of every crossing
    def _crossings(self):
        self.stub_lanes = {}
        self.results = {}
        self.strip_words = {}
        self.lane_word_list = {}
        empty_rows = [0] * ROWS
        for n in range(self.end):
            config = self.config_at(n)
            pixels = self.stimulus.pixels.get(n)
            rows = hit_rows(pixels) if pixels else empty_rows
            words = self.lane_words(n, config.top)
            lanes, results, strips = crossing(rows, words, config, self.slots)
            self.stub_lanes[n] = lanes
            self.results[n] = results
            self.strip_words[n] = strips
            self.lane_word_list[n] = words

    def earliest_sample(self, n):
        top = self.config_at(n).top
        earliest = n
        for lane in range(LANES):
            earliest = min(earliest, n + 1 - top.delay(lane))
        return earliest

    def clean(self, n):
        """Crossing n went through a steady pipeline, so its result is
        fixed."""
        if n in self.stimulus.uncertain:
            return False
        earliest = self.earliest_sample(n)
        if self.control.meets_window(earliest, n):
            return False
        return self.control.steady(3 * earliest, 3 * (n + 6) + 2)

    def _lanes(self):
        """Expected stub lanes of each crossing, None where they are free.

        From a core reset until the first crossing sampled after it reaches
        the lanes, they carry empty stubs (section 2.3).
        """
        empty = stub_lane_value([EMPTY_STUB] * STUBS_PER_CROSSING)
        self.expected_lanes = {}
        for n in range(self.end):
            if self.clean(n):
                self.expected_lanes[n] = self.stub_lanes[n]
                continue
            self.expected_lanes[n] = None
            read_start = 3 * (n + 6)
            if self.control.out_of_step(read_start - 3, read_start + 2) \
                    or self.control.meets_window(n, n + 6):
                continue
            for (assert_cycle, _), last_empty in zip(self.control.resets,
                                                     self.control.last_empty):
                if assert_cycle < read_start and n <= last_empty:
                    self.expected_lanes[n] = empty

    # L1 buffer
    def _l1_writes(self):
        """Writes of every address, as (write edge, crossing, fixed)."""
        control = self.control
        self.writes = {}
        for n in range(self.end):
            launch, write = 3 * n + 10, 3 * n + 13
            if write >= control.cycles or control.in_reset[launch] \
                    or control.in_reset[write]:
                continue
            self.writes.setdefault(control.counter[launch], []).append(
                (write, n, self.clean(n)))

    def l1_content(self, address, read):
        """Crossing held at the address when it is read at the edge, and
        whether its data is fixed. A core reset forgets every crossing
        written before it."""
        cleared = max((start for start, _ in self.control.resets
                       if start < read), default=-1)
        content = (None, False)
        for write, n, certain in self.writes.get(address, ()):
            if cleared < write < read:
                content = (n, certain)
        return content

    # Triggers and frames
    def _triggers(self):
        control = self.control
        events = [(3 * t + 5, 1, t) for t in sorted(self.stimulus.triggers)]
        events += [(assert_cycle, 0, None) for assert_cycle, _
                   in control.resets]
        events.sort()

        pending = []
        self.frames = []
        self.dropped = {}
        dropped = 0
        accepted = 0
        last_accepted = None
        previous = None
        for cycle, kind, value in events:
            if cycle >= control.cycles:
                continue
            if kind == 0:
                pending = []
                dropped = 0
                accepted = 0
                last_accepted = None
                previous = None
                self.dropped[cycle // 3] = dropped
                continue

            # A trigger is judged once, in the phase 1 cycle after its
            # phase 0 cycle, and the accept rule counts crossings as the
            # phase register starts them.
            t = value
            sampled = 3 * t
            if control.in_reset[sampled] or control.phase[sampled] != 0:
                continue
            crossing_index = control.crossing_starts[sampled]
            pending = [freed for freed in pending if freed > sampled + 1]
            if last_accepted == crossing_index - 1 \
                    or len(pending) >= DERANDOMIZER_FRAMES:
                dropped = min(dropped + 1, COUNTER_SATURATION)
                self.dropped[t] = dropped
                continue
            accepted += 1
            last_accepted = crossing_index
            latency = self.config_at(t).top.effective_latency()
            address = (control.counter[sampled] + 3 - latency) % L1_DEPTH
            empty = latency >= control.since_reset[sampled]
            leave = None if empty else control.next_phase0(sampled + 1)
            frame = self._frame(t, address, empty, leave, accepted, previous)
            previous = frame
            self.frames.append(frame)
            if frame.last_index < len(control.boundaries):
                pending.append(control.boundaries[frame.last_index])
            else:
                pending.append(control.cycles)

    def _start_index(self, t, leave, previous_index, extra):
        """Boundary at which word 0 is loaded (section 5.5): the 4 + extra
        boundary after the one that starts crossing t, the end of the
        previous frame, and the first boundary after the strip word is
        stored."""
        control = self.control
        index = control.boundary_index(3 * t) + FRAME_START_DELAY + extra
        if previous_index is not None:
            index = max(index, previous_index + self.frame_length)
        if leave is not None:
            index = max(index, control.boundary_index(
                leave + STRIP_STORE_DELAY + 1))
        return index

    def _frame(self, t, address, empty, leave, accepted, previous):
        control = self.control
        boundaries = control.boundaries
        index = self._start_index(t, leave, previous and previous.index,
                                  BROADCAST_EXTRA)
        reserve_index = self._start_index(
            t, leave, previous and previous.reserve_index,
            BROADCAST_EXTRA + 1)
        sent = index + self.frame_length < len(boundaries)
        start_edge = boundaries[index] if sent else control.cycles
        start = start_edge // 3
        free = self._free_words(start)
        certain = (sent and start_edge % 3 == 0
                   and not control.l1_free(start)
                   and control.steady(3 * t, 3 * (start + self.frame_length)
                                      + 2)
                   and self._on_grid(index, start))

        # The testbench moves every start one crossing on for the broadcast
        # reserve register, which is wrong where the start waits for a strip
        # word. A start that both settings share is written as held, any
        # other one is left free, and the words are still compared.
        start_free = reserve_index not in (index, index + 1)
        start_held = reserve_index == index

        if empty:
            words = frame_words(address, True, accepted, 0, None,
                                self.slots)
            return Frame(t, start, address, True, None, words,
                         certain=certain, free=free, start_free=start_free,
                         start_held=start_held, index=index,
                         reserve_index=reserve_index)
        read = control.cycles if leave is None else leave + READ_EDGE_DELAY
        n, fixed = self.l1_content(address, read)
        if n is None:
            words = frame_words(address, False, accepted, 0, [0] * QUARTERS,
                                self.slots)
        else:
            lists = [r.l1_list for r in self.results[n]]
            words = frame_words(address, False, accepted,
                                self.strip_words[n], lists, self.slots)
        if n is None or not fixed:
            free |= set(range(2, self.frame_length))
        return Frame(t, start, address, False, n, words, certain=certain,
                     free=free, start_free=start_free, start_held=start_held,
                     index=index, reserve_index=reserve_index)

    def _on_grid(self, index, start):
        """Every word of the frame, and the word after it, is on l1_lane
        for the whole crossing in which the testbench expects it, except
        in crossings where l1_lane is free."""
        boundaries = self.control.boundaries
        for j in range(self.frame_length + 1):
            n = start + j
            if self.control.l1_free(n):
                continue
            if index + j + 1 >= len(boundaries) \
                    or boundaries[index + j] > 3 * n:
                return False
            if j < self.frame_length \
                    and boundaries[index + j + 1] <= 3 * n + 2:
                return False
        return True

    def _free_words(self, start):
        """Frame words sent where l1_lane is free, after a pulse's crossing
        up to its window's end (interface section 5)."""
        return {j for j in range(self.frame_length)
                if self.control.l1_free(start + j)}

    # Readable counters
    def dropped_at(self, crossing_number):
        value = 0
        for t in sorted(self.dropped):
            if t <= crossing_number:
                value = self.dropped[t]
        return value

    def counters_at(self, crossing_number):
        cycle = min(3 * crossing_number, self.control.cycles - 1)
        return {"dropped": self.dropped_at(crossing_number),
                "sync_errors": self.control.sync_errors[cycle],
                "status": self.control.status(cycle)}
