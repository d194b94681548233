#!/usr/bin/env python3
# ----------------------------------------------------------------
# zouk_rpn_model.py
# Bit-exact reference model of zouk_rpn
# ----------------------------------------------------------------

import math

# ----------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------

NUM_LEVELS = 5
MAX_TOPK = 512
MAX_KEPT_LEVEL = 128
MAX_KEPT_FRAME = 512
LANE_COUNTS = (6, 7, 8)

MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------
# Register map
# ----------------------------------------------------------------

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_IMAGE = 0x014
REG_FRAME_COUNT = 0x018
REG_DISCARD_COUNT = 0x01C
REG_NMS_MAX_EXCESS = 0x020

LEVEL_BASE = 0x100
LEVEL_STEP = 0x20
OFF_LEVEL_SIZE = 0x00
OFF_GRID = 0x04
OFF_ANCHOR0 = 0x08
OFF_SELECT = 0x14
OFF_NMS_CYCLES = 0x18
OFF_RESULT = 0x1C

IRQ_FRAME_DONE = 1 << 0
IRQ_SEQUENCE = 1 << 1
IRQ_COUNT = 1 << 2
IRQ_KEEP = 1 << 3
IRQ_CAP = 1 << 4
IRQ_EVENTS = 0x1F

# Level done bits 5 to 9 of IRQ_STATUS share the enable bit 5.
IRQ_LEVELS = 0x3E0
ENABLE_LEVELS = 1 << 5


def level_done_bit(level):
    return 1 << (5 + level)


# Writable bits of each read-write register
WRITABLE = {
    REG_CTRL: 0x00000001,
    REG_IRQ_ENABLE: 0x0000003F,
    REG_IMAGE: 0x07FF07FF,
}
for _level in range(NUM_LEVELS):
    _base = LEVEL_BASE + LEVEL_STEP * _level
    WRITABLE[_base + OFF_LEVEL_SIZE] = 0x0000FFFF
    WRITABLE[_base + OFF_GRID] = 0x0000FFFF
    for _anchor in range(3):
        WRITABLE[_base + OFF_ANCHOR0 + 4 * _anchor] = 0x03FF03FF
    WRITABLE[_base + OFF_SELECT] = 0xFFFF03FF


def level_register(level, offset):
    return LEVEL_BASE + LEVEL_STEP * level + offset


# Revision in ID[7:4], 1 from release 1.1 and 2 from release 1.5
REVISION = 2


def id_value(lanes):
    return 0x5A520100 | REVISION << 4 | lanes


READ_ONLY = {REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_DISCARD_COUNT}
for _level in range(NUM_LEVELS):
    READ_ONLY.add(level_register(_level, OFF_NMS_CYCLES))
    READ_ONLY.add(level_register(_level, OFF_RESULT))


def mapped(address):
    address &= 0xFFC
    return address <= REG_NMS_MAX_EXCESS or LEVEL_BASE <= address < LEVEL_BASE + LEVEL_STEP * NUM_LEVELS


def access_error(address, write):
    """apb_pslverr of an access outside reset: unmapped, or a write of a read-only register."""
    return not mapped(address) or (write and (address & 0xFFC) in READ_ONLY)


# ----------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------

# The formula gives E(127) = 1862, and the model follows the formula.
EXP_TABLE = [math.floor(256.0 * math.exp(d / 64.0) + 0.5) for d in range(-128, 128)]


def exp_value(delta):
    return EXP_TABLE[delta + 128]


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# ----------------------------------------------------------------
# Records
# ----------------------------------------------------------------

def pack_anchor(score, dx, dy, dw, dh, index):
    return ((score & 0xFF)
            | (dx & 0xFF) << 8
            | (dy & 0xFF) << 16
            | (dw & 0xFF) << 24
            | (dh & 0xFF) << 32
            | (index & 0xFFFF) << 40)


def unpack_anchor(word):
    return {
        "score": signed8(word),
        "dx": signed8(word >> 8),
        "dy": signed8(word >> 16),
        "dw": signed8(word >> 24),
        "dh": signed8(word >> 32),
        "index": (word >> 40) & 0xFFFF,
    }


def pack_proposal(box, score, level, empty=0, aborted=0):
    x1, y1, x2, y2 = box
    return (x1
            | y1 << 11
            | x2 << 22
            | y2 << 33
            | (score & 0xFF) << 44
            | (level & 0x7) << 52
            | (empty & 1) << 55
            | (aborted & 1) << 56)


def unpack_proposal(word):
    return {
        "x1": word & 0x7FF,
        "y1": (word >> 11) & 0x7FF,
        "x2": (word >> 22) & 0x7FF,
        "y2": (word >> 33) & 0x7FF,
        "score": signed8(word >> 44),
        "level": (word >> 52) & 0x7,
        "empty": (word >> 55) & 1,
        "aborted": (word >> 56) & 1,
    }


END_BEAT_EMPTY = pack_proposal((0, 0, 0, 0), 0, 0, empty=1)
END_BEAT_ABORTED = pack_proposal((0, 0, 0, 0), 0, 0, empty=1, aborted=1)


# ----------------------------------------------------------------
# Level configuration shadow
# ----------------------------------------------------------------

class LevelConfig:
    def __init__(self, registers, level):
        def reg(offset):
            return registers.get(level_register(level, offset), 0)

        self.level = level
        self.level_size = reg(OFF_LEVEL_SIZE) & 0xFFFF
        grid = reg(OFF_GRID)
        self.grid_width = grid & 0xFF
        self.stride = (grid >> 8) & 0xFF
        self.anchors = []
        for anchor in range(3):
            value = reg(OFF_ANCHOR0 + 4 * anchor)
            self.anchors.append((value & 0x3FF, (value >> 16) & 0x3FF))
        select = reg(OFF_SELECT)
        self.topk = min(select & 0x3FF, MAX_TOPK)
        self.min_side = (select >> 16) & 0xFF
        self.iou_threshold = (select >> 24) & 0xFF
        image = registers.get(REG_IMAGE, 0)
        self.xmax = image & 0x7FF
        self.ymax = (image >> 16) & 0x7FF


# ----------------------------------------------------------------
# Selection
# ----------------------------------------------------------------

def threshold_and_quota(scores, topk):
    counts = [0] * 256
    for score in scores:
        counts[score + 128] += 1
    above = 0
    for level_bin in range(255, -1, -1):
        if above + counts[level_bin] >= topk:
            return level_bin, topk - above
        above += counts[level_bin]
    return 0, counts[0]


def select_survivors(pass1_scores, pass2_scores, topk):
    """Arrival indices of the pass-2 records that survive the select."""
    if topk == 0:
        return []
    threshold, quota = threshold_and_quota(pass1_scores, topk)
    survivors = []
    threshold_counter = 0
    for arrival, score in enumerate(pass2_scores):
        level_bin = score + 128
        if level_bin > threshold:
            survivors.append(arrival)
        elif level_bin == threshold:
            if threshold_counter < quota:
                survivors.append(arrival)
            threshold_counter += 1
    return survivors


# ----------------------------------------------------------------
# Decode
# ----------------------------------------------------------------

def decode_box(config, arrival, record):
    position = arrival // 3
    anchor = arrival % 3
    width = config.grid_width
    column = position % width
    row = position // width
    stride = config.stride
    cx = column * stride + (stride >> 1)
    cy = row * stride + (stride >> 1)
    wa, ha = config.anchors[anchor]

    px = (128 * cx + record["dx"] * wa) >> 7
    py = (128 * cy + record["dy"] * ha) >> 7
    pw = (wa * exp_value(record["dw"])) >> 8
    ph = (ha * exp_value(record["dh"])) >> 8

    x1 = clamp(px - (pw >> 1), 0, config.xmax)
    x2 = clamp(px + (pw >> 1), 0, config.xmax)
    y1 = clamp(py - (ph >> 1), 0, config.ymax)
    y2 = clamp(py + (ph >> 1), 0, config.ymax)
    drop = (x2 - x1) < config.min_side or (y2 - y1) < config.min_side
    return (x1, y1, x2, y2), drop


# ----------------------------------------------------------------
# Overlap
# ----------------------------------------------------------------

def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def suppresses(kept, candidate, threshold):
    iw = min(kept[2], candidate[2]) - max(kept[0], candidate[0])
    ih = min(kept[3], candidate[3]) - max(kept[1], candidate[1])
    iw = max(iw, 0)
    ih = max(ih, 0)
    inter = iw * ih
    return inter * (256 + threshold) > threshold * box_area(candidate) + threshold * box_area(kept)


# ----------------------------------------------------------------
# One level through select, decode and NMS
# ----------------------------------------------------------------

class LevelResult:
    def __init__(self, level):
        self.level = level
        self.candidates = []
        self.kept = []
        self.cap_dropped = 0
        self.budget = {lanes: 0 for lanes in LANE_COUNTS}
        self.wide = False
        self.lane_lengths = (0, 0)

    @property
    def result_register(self):
        return (len(self.kept) & 0xFF) | (self.cap_dropped & 0x3FF) << 8


def run_level(config, pass1_records, pass2_records, frame_kept):
    result = LevelResult(config.level)
    survivors = select_survivors([r["score"] for r in pass1_records],
                                 [r["score"] for r in pass2_records],
                                 config.topk)

    lane_counts = [0, 0]
    for arrival in survivors:
        lane_counts[arrival & 1] += 1
    result.lane_lengths = tuple(lane_counts)
    result.wide = max(lane_counts) > 256

    for sequence, arrival in enumerate(survivors):
        record = pass2_records[arrival]
        box, drop = decode_box(config, arrival, record)
        result.candidates.append({
            "sequence": sequence,
            "arrival": arrival,
            "score": record["score"],
            "box": box,
            "drop": drop,
        })

    order = sorted(result.candidates, key=lambda c: (-c["score"], c["sequence"]))
    for candidate in order:
        if candidate["drop"]:
            continue
        if len(result.kept) >= MAX_KEPT_LEVEL or frame_kept + len(result.kept) >= MAX_KEPT_FRAME:
            result.cap_dropped += 1
            continue
        for lanes in LANE_COUNTS:
            result.budget[lanes] += ceil_div(len(result.kept), lanes) + 6
        if not any(suppresses(k["box"], candidate["box"], config.iou_threshold) for k in result.kept):
            result.kept.append(candidate)
    return result


def frame_proposals(level_results):
    """Proposal words of one complete frame, in stream order."""
    entries = []
    for result in level_results:
        for order, candidate in enumerate(result.kept):
            entries.append((-candidate["score"], result.level, order,
                            pack_proposal(candidate["box"], candidate["score"], result.level)))
    entries.sort()
    if not entries:
        return [END_BEAT_EMPTY]
    return [entry[3] for entry in entries]


# ----------------------------------------------------------------
# Block model: registers, anchor stream, proposal stream
# ----------------------------------------------------------------

class Model:
    def __init__(self):
        self.proposals = []
        self.frames = []
        self.reset_clk()

    # reset of the clk domain
    def reset_clk(self):
        self.registers = {}
        self.irq_status = 0
        self.frame_count = 0
        self.discard_count = 0
        self.results = {}
        self.seeking = True
        self.frame = None

    # register access, returns the error of the write
    def write(self, address, data, strobe=0xF):
        if access_error(address, True):
            return True
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & byte_mask)
        elif address in WRITABLE:
            old = self.registers.get(address, 0)
            self.registers[address] = (old & ~byte_mask) | (data & byte_mask & WRITABLE[address])
        return False

    def read(self, address):
        if not mapped(address):
            return 0
        address &= 0xFFC
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_FRAME_COUNT:
            return self.frame_count & 0xFFFFFFFF
        if address == REG_DISCARD_COUNT:
            return self.discard_count
        if LEVEL_BASE <= address < LEVEL_BASE + LEVEL_STEP * NUM_LEVELS:
            level = (address - LEVEL_BASE) // LEVEL_STEP
            offset = (address - LEVEL_BASE) % LEVEL_STEP
            if offset == OFF_RESULT:
                result = self.results.get(level)
                return result.result_register if result else 0
        return self.registers.get(address, 0)

    @property
    def irq(self):
        enable = self.registers.get(REG_IRQ_ENABLE, 0)
        events = self.irq_status & enable & IRQ_EVENTS
        levels = self.irq_status & IRQ_LEVELS if enable & ENABLE_LEVELS else 0
        return int(events != 0 or levels != 0)

    # frame bookkeeping
    def _start_frame(self):
        self.seeking = False
        self.frame = {
            "pass_index": 0,
            "count": 0,
            "configs": [None] * NUM_LEVELS,
            "records": [[[], []] for _ in range(NUM_LEVELS)],
            "results": [],
            "kept": 0,
        }

    def _emit(self, words):
        for position, word in enumerate(words):
            self.proposals.append((word, int(position == len(words) - 1)))
        self.frame_count += 1
        self.irq_status |= IRQ_FRAME_DONE

    def _finish_level(self, level):
        frame = self.frame
        result = run_level(frame["configs"][level], frame["records"][level][0],
                           frame["records"][level][1], frame["kept"])
        frame["kept"] += len(result.kept)
        frame["results"].append(result)
        self.results[level] = result
        self.irq_status |= level_done_bit(level)
        if result.cap_dropped:
            self.irq_status |= IRQ_CAP

    def _abort(self, errors):
        self.irq_status |= errors
        self.frames.append({"aborted": True, "results": self.frame["results"]})
        self._emit([END_BEAT_ABORTED])
        self.frame = None
        self.seeking = True

    def _discard(self):
        self.discard_count = min(self.discard_count + 1, 0xFFFF)

    # checks of one beat against the pass expected next
    def _check(self, tkeep, tlast, tuser):
        frame = self.frame
        level = frame["pass_index"] // 2
        second = frame["pass_index"] % 2
        if not second and frame["count"] == 0:
            size = LevelConfig(self.registers, level).level_size
        else:
            size = frame["configs"][level].level_size

        errors = 0
        if tuser != (level | second << 3):
            errors |= IRQ_SEQUENCE
        if tkeep != 0xFFFF and not (tkeep == 0x00FF and tlast):
            errors |= IRQ_KEEP
        # Bit 8 of tkeep alone decides the record count, even on a bad keep.
        total = frame["count"] + (2 if tkeep & 0x100 else 1)
        if total > size or (tlast and total != size):
            errors |= IRQ_COUNT
        return errors

    # one accepted beat of the anchor stream
    def beat(self, tdata, tkeep, tlast, tuser):
        lane0 = tdata & MASK64
        lane1 = (tdata >> 64) & MASK64
        frame_start = tuser == 0 and (lane0 >> 40) & 0xFFFF == 0

        began = False
        if self.seeking:
            if not frame_start:
                self._discard()
                return
            self._start_frame()
            began = True

        errors = self._check(tkeep, tlast, tuser)
        if errors:
            self._abort(errors)
            # A frame start that ends a frame is checked again as the first
            # beat of the next one, and discarded only if it fails there too.
            if frame_start and not began:
                self.beat(tdata, tkeep, tlast, tuser)
            else:
                self._discard()
            return

        frame = self.frame
        level = frame["pass_index"] // 2
        second = frame["pass_index"] % 2
        if not second and frame["count"] == 0:
            frame["configs"][level] = LevelConfig(self.registers, level)

        store = frame["records"][level][second]
        store.append(unpack_anchor(lane0))
        if tkeep == 0xFFFF:
            store.append(unpack_anchor(lane1))
        frame["count"] += 2 if tkeep == 0xFFFF else 1

        if tlast:
            frame["count"] = 0
            frame["pass_index"] += 1
            if second:
                self._finish_level(level)
            if frame["pass_index"] == 2 * NUM_LEVELS:
                self.frames.append({"aborted": False, "results": frame["results"]})
                self._emit(frame_proposals(frame["results"]))
                self.frame = None
                self.seeking = True


# ----------------------------------------------------------------
# Beats of one pass
# ----------------------------------------------------------------

def pass_beats(records, level, second):
    """(tdata, tkeep, tlast, tuser) for a list of packed anchor records."""
    beats = []
    user = level | (second << 3)
    for position in range(0, len(records), 2):
        last = position + 2 >= len(records)
        if position + 1 < len(records):
            tdata = records[position] | records[position + 1] << 64
            tkeep = 0xFFFF
        else:
            tdata = records[position]
            tkeep = 0x00FF
        beats.append((tdata, tkeep, int(last), user))
    return beats


def frame_beats(levels):
    """Both passes of every level, in frame order."""
    beats = []
    for level, records in enumerate(levels):
        beats += pass_beats(records, level, 0)
        beats += pass_beats(records, level, 1)
    return beats


if __name__ == "__main__":
    print("E(-128) %d, E(0) %d, E(127) %d" % (EXP_TABLE[0], EXP_TABLE[128], EXP_TABLE[255]))
