# Jet finder reference model

import os
import re
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ETA_BIN_CHOICES = (12, 16, 20)


def read_eta_bins():
    text = (ROOT / "rtl" / "jet_finder_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+ETA_BINS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("ETA_BINS not found in rtl/jet_finder_pkg.sv")
    return int(match.group(1))


def set_eta_bins(count):
    """Set the size parameter and every size that follows from it."""
    global ETA_BINS, ETA_GROUPS, BANKS, ETA_BOUNDS, ID_VALUE
    if count not in ETA_BIN_CHOICES:
        raise ValueError(f"eta-bin count {count} is not one of {ETA_BIN_CHOICES}")
    ETA_BINS = count
    ETA_GROUPS = ETA_BINS // 4
    BANKS = 2 * ETA_GROUPS
    ETA_BOUNDS = ETA_BINS - 1
    ID_VALUE = 0x4A460100 + ETA_BINS


# size parameter
# A level other than the package default names its count in JET_FINDER_ETA_BINS.
set_eta_bins(int(os.environ.get("JET_FINDER_ETA_BINS") or read_eta_bins()))

# fixed sizes
Z_SLICES = 8
Z_BOUNDS = 7
PHI_BINS = 32
QUEUE_DEPTH = 4
MAX_TRACKS = 256
LIST_LENGTH = 16
CELL_MAX = 65535

# event schedule
INPUT_DEPTH = 3
UPDATE_DEPTH = 4
ARRIVAL_LAST = 160 - UPDATE_DEPTH - INPUT_DEPTH
ISSUE_LAST = 160 - UPDATE_DEPTH
CUTOFF_CYCLE = ISSUE_LAST + 1
SCAN_FIRST = 161
SCAN_ROWS = Z_SLICES * PHI_BINS
RESULT_FIRST = 440
RESULT_WORDS = LIST_LENGTH + 2
EVENT_CYCLES = 478
EARLY_OPEN = RESULT_FIRST + RESULT_WORDS
CLEAR_CYCLES = 128

# register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_COMMIT = 0x008
ADDR_PT_MIN = 0x010
ADDR_QUALITY = 0x014
ADDR_SEED_MIN = 0x018
ADDR_JET_MIN = 0x01C
ADDR_Z_BOUND = 0x020
ADDR_ETA_BOUND = 0x040
ADDR_COUNTERS = 0x100

EVENT_COUNT = 0
TRACK_COUNT = 1
INPUT_DROPS = 2
QUEUE_DROPS = 3
CUTOFF_DROPS = 4
REFUSED_STARTS = 5
COUNTER_NAMES = ["EVENT_COUNT", "TRACK_COUNT", "INPUT_DROPS", "QUEUE_DROPS",
                 "CUTOFF_DROPS", "REFUSED_STARTS"]

# MET tables
COS_TABLE = [
    4095, 4092, 4087, 4080, 4070, 4058, 4043, 4026, 4006, 3984, 3960, 3933, 3904, 3872, 3838, 3802,
    3764, 3723, 3680, 3635, 3588, 3538, 3486, 3433, 3377, 3319, 3259, 3197, 3133, 3068, 3000, 2931,
    2860, 2787, 2713, 2636, 2559, 2480, 2399, 2317, 2233, 2148, 2062, 1975, 1886, 1796, 1705, 1613,
    1521, 1427, 1332, 1237, 1141, 1044, 946, 848, 750, 651, 551, 451, 351, 251, 151, 50,
]
ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def track_word(pt, eta, phi, z0, stubs, chi2, spare=0):
    return ((pt & 0xFFFF) | (eta & 0xFFF) << 16 | (phi & 0xFFF) << 28 | (z0 & 0xFFF) << 40
            | (stubs & 0xF) << 52 | (chi2 & 0xF) << 56 | (spare & 0xFFFFFFFFF) << 60)


def track_fields(word):
    return {
        "pt": word & 0xFFFF,
        "eta": (word >> 16) & 0xFFF,
        "phi": (word >> 28) & 0xFFF,
        "z0": (word >> 40) & 0xFFF,
        "stubs": (word >> 52) & 0xF,
        "chi2": (word >> 56) & 0xF,
    }


class Config:
    """One complete configuration set, as the registers hold it."""

    def __init__(self):
        self.pt_min = 0x0008
        self.stub_min = 0x4
        self.chi2_max = 0xC
        self.seed_min = 0x0010
        self.jet_min = 0x0028
        self.z_bound = [512 * (i + 1) for i in range(Z_BOUNDS)]
        self.eta_bound = [(4096 * (i + 1)) // ETA_BINS for i in range(ETA_BOUNDS)]

    def copy(self):
        other = Config()
        other.__dict__.update({k: (list(v) if isinstance(v, list) else v)
                               for k, v in self.__dict__.items()})
        return other

    def __eq__(self, other):
        return self.__dict__ == other.__dict__

    def registers(self):
        regs = {
            ADDR_PT_MIN: self.pt_min,
            ADDR_QUALITY: self.chi2_max << 4 | self.stub_min,
            ADDR_SEED_MIN: self.seed_min,
            ADDR_JET_MIN: self.jet_min,
        }
        for i, value in enumerate(self.z_bound):
            regs[ADDR_Z_BOUND + 4 * i] = value
        for i, value in enumerate(self.eta_bound):
            regs[ADDR_ETA_BOUND + 4 * i] = value
        return regs

    def write(self, addr, data):
        """Write one register; return True for a configuration write."""
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_PT_MIN:
            self.pt_min = data & 0xFFFF
        elif addr == ADDR_QUALITY:
            self.stub_min = data & 0xF
            self.chi2_max = (data >> 4) & 0xF
        elif addr == ADDR_SEED_MIN:
            self.seed_min = data & 0xFFFF
        elif addr == ADDR_JET_MIN:
            self.jet_min = data & 0xFFFF
        elif ADDR_Z_BOUND <= addr < ADDR_Z_BOUND + 4 * Z_BOUNDS:
            self.z_bound[(addr - ADDR_Z_BOUND) // 4] = data & 0xFFF
        elif ADDR_ETA_BOUND <= addr < ADDR_ETA_BOUND + 4 * ETA_BOUNDS:
            self.eta_bound[(addr - ADDR_ETA_BOUND) // 4] = data & 0xFFF
        else:
            return False
        return True


def bins(fields, config):
    z = sum(1 for bound in config.z_bound if fields["z0"] >= bound)
    eta_bin = sum(1 for bound in config.eta_bound if fields["eta"] >= bound)
    phi_bin = fields["phi"] >> 7
    return z, phi_bin, eta_bin


def passes_cut(fields, config):
    return (fields["pt"] >= config.pt_min and fields["stubs"] >= config.stub_min
            and fields["chi2"] <= config.chi2_max)


def met_terms(pt, phi):
    quadrant = phi >> 10
    index = (phi >> 4) & 63
    near = COS_TABLE[index]
    far = COS_TABLE[63 - index]
    cos, sin = [(near, far), (-far, near), (-near, -far), (far, -near)][quadrant]

    def term(value):
        magnitude = (pt * abs(value)) >> 12
        return -magnitude if value < 0 else magnitude

    return term(cos), term(sin)


def cordic(sum_x, sum_y):
    x = -sum_x
    y = -sum_y
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
        assert -(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25), "CORDIC overflow"
    return x & ((1 << 26) - 1), (angle % 65536) >> 4


def row_clusters(cells, seed_min):
    size = len(cells)
    peak = [False] * size
    for e in range(size):
        value = cells[e]
        peak[e] = (value > 0 and value >= seed_min
                   and (e == 0 or value > cells[e - 1])
                   and (e == size - 1 or value >= cells[e + 1]))
    clusters = []
    for e in range(size):
        if not peak[e]:
            continue
        total = cells[e]
        if e < size - 1:
            total += cells[e + 1]
        if e > 0 and not (e >= 2 and peak[e - 2]):
            total += cells[e - 1]
        clusters.append((e, total))
    return clusters


def absorb(previous, current_positions):
    """Map each previous cluster to the current peak that absorbs it, or None."""
    targets = []
    for position, _, _ in previous:
        target = None
        for candidate in (position, position - 1, position + 1):
            if candidate in current_positions:
                target = candidate
                break
        targets.append(target)
    return targets


def merge_slice(rows):
    """Merge one slice's row clusters across phi; return jets as (pt, step, eta, phi)."""
    jets = []
    carried = [(position, pt, 0) for position, pt in rows[0]]
    held = []
    for phi in range(1, PHI_BINS):
        current = rows[phi]
        positions = {position for position, _ in current}
        targets = absorb(carried, positions)
        gained = {}
        alone = []
        for cluster, target in zip(carried, targets):
            if target is None:
                alone.append(cluster)
            else:
                gained.setdefault(target, []).append(cluster)
        if phi == 1:
            held = alone
        else:
            for position, pt, row in alone:
                jets.append((pt, phi, position, row))
        carried = []
        for position, pt in current:
            if position in gained:
                assert len(gained[position]) <= 2
                total = pt + sum(cluster[1] for cluster in gained[position])
                jets.append((total, phi, position, phi))
            else:
                carried.append((position, pt, phi))

    # wrap the held phi-0 clusters against phi 31
    wrap_step = PHI_BINS
    positions = {position for position, _, _ in held}
    targets = absorb(carried, positions)
    gained = {}
    for cluster, target in zip(carried, targets):
        if target is None:
            jets.append((cluster[1], wrap_step, cluster[0], cluster[2]))
        else:
            gained.setdefault(target, []).append(cluster)
    for position, pt, row in held:
        total = pt + sum(cluster[1] for cluster in gained.get(position, []))
        jets.append((total, wrap_step, position, row))

    # check that one step never finishes two jets at one position
    seen = set()
    for pt, step, position, row in jets:
        assert (step, position) not in seen
        seen.add((step, position))
        assert pt < (1 << 20)
    return jets


def run_queues(offers):
    """Run the bank queues; return issued offers, each with its issue cycle, and the drop counts."""
    queues = [deque() for _ in range(BANKS)]
    issued = []
    queue_drops = 0
    for cycle in range(INPUT_DEPTH - 1, CUTOFF_CYCLE + 1):
        if cycle == CUTOFF_CYCLE:
            cutoff_drops = sum(len(queue) for queue in queues)
            assert not offers.get(cycle)
            return issued, queue_drops, cutoff_drops
        for queue in queues:
            if queue and cycle <= ISSUE_LAST:
                offer = queue.popleft()
                offer["issue"] = cycle
                issued.append(offer)
        for offer in offers.get(cycle, []):
            queue = queues[offer["bank"]]
            if len(queue) < QUEUE_DEPTH:
                queue.append(offer)
            else:
                queue_drops += 1
    raise AssertionError("unreachable")


class EventResult:
    def __init__(self):
        self.words = []
        self.queue_drops = 0
        self.cutoff_drops = 0
        self.cells = {}
        self.best_z = 0
        self.ht = [0] * Z_SLICES
        self.jets = []
        self.reads = []
        self.bank_reads = [0] * BANKS
        self.writes = []
        self.bank_writes = [0] * BANKS


def run_event(tracks, config):
    """Compute one event from its accepted tracks (arrival cycle, lane, word)."""
    result = EventResult()
    sum_x = [0] * Z_SLICES
    sum_y = [0] * Z_SLICES
    offers = {}

    # cut, bin and sum MET per lane
    for arrival, lane, word in sorted(tracks, key=lambda item: (item[0], item[1])):
        assert 0 <= arrival <= ARRIVAL_LAST
        fields = track_fields(word)
        if not passes_cut(fields, config):
            continue
        z, phi_bin, eta_bin = bins(fields, config)
        x_term, y_term = met_terms(fields["pt"], fields["phi"])
        sum_x[z] += x_term
        sum_y[z] += y_term
        offers.setdefault(arrival + INPUT_DEPTH - 1, []).append({
            "lane": lane,
            "bank": (phi_bin & 1) * ETA_GROUPS + eta_bin // 4,
            "cell": (z, phi_bin, eta_bin),
            "pt": fields["pt"],
        })
    for cycle_offers in offers.values():
        cycle_offers.sort(key=lambda offer: offer["lane"])
    for z in range(Z_SLICES):
        assert abs(sum_x[z]) < (1 << 24) and abs(sum_y[z]) < (1 << 24)

    # queue the writes and add the cells
    issued, result.queue_drops, result.cutoff_drops = run_queues(offers)
    cells = {}
    for offer in issued:
        cells[offer["cell"]] = min(CELL_MAX, cells.get(offer["cell"], 0) + offer["pt"])
    result.cells = cells

    # read each bank once for each issued track and once for each scanned row of its parity, and write it in
    # the last cycle of each update and in each scan cycle of the row
    for offer in issued:
        result.reads.append((offer["issue"] + 1, offer["bank"]))
        result.writes.append((offer["issue"] + UPDATE_DEPTH, offer["bank"]))
    for row in range(SCAN_ROWS):
        parity = row % PHI_BINS % 2
        for group in range(ETA_GROUPS):
            result.reads.append((SCAN_FIRST + row, parity * ETA_GROUPS + group))
            result.writes.append((SCAN_FIRST + row, parity * ETA_GROUPS + group))
    for _, bank in result.reads:
        result.bank_reads[bank] += 1
    for _, bank in result.writes:
        result.bank_writes[bank] += 1

    # scan, merge and list each slice
    lists = []
    for z in range(Z_SLICES):
        rows = []
        for phi in range(PHI_BINS):
            row = [cells.get((z, phi, e), 0) for e in range(ETA_BINS)]
            rows.append(row_clusters(row, config.seed_min))
        jets = merge_slice(rows)
        counted = [jet for jet in jets if jet[0] >= config.jet_min]
        result.ht[z] = sum(jet[0] for jet in counted)
        assert result.ht[z] < (1 << 24)
        counted.sort(key=lambda jet: (-jet[0], jet[1], jet[2]))
        lists.append(counted[:LIST_LENGTH])
    best_z = 0
    for z in range(1, Z_SLICES):
        if result.ht[z] > result.ht[best_z]:
            best_z = z
    result.best_z = best_z
    result.jets = lists[best_z]

    # format the result words
    words = []
    for rank in range(LIST_LENGTH):
        if rank < len(lists[best_z]):
            pt, _, eta, phi = lists[best_z][rank]
            words.append(1 << 60 | rank << 48 | best_z << 40 | phi << 32 | eta << 24 | pt)
        else:
            words.append(0)
    words.append(2 << 60 | len(lists[best_z]) << 48 | best_z << 40 | result.ht[best_z])
    magnitude, angle = cordic(sum_x[best_z], sum_y[best_z])
    words.append(3 << 60 | angle << 48 | best_z << 40 | magnitude)
    result.words = words
    return result


class Event:
    def __init__(self, start, config):
        self.start = start
        self.config = config
        self.joined = [False, False]
        self.refused = [False, False]
        self.tracks = []
        self.result = None


class JetFinder:
    """The block at its ports, one core cycle a step.

    Commits that the bench issues during traffic take an uncertain time to reach
    the core, so they carry a landing window, and an event must not open inside
    it. With the fabric clock locked to the core clock the bench knows the core
    edge that loads a commit, and the window is empty. Words that arrive where
    the reset release makes the outcome uncertain raise an error, so that cases
    keep clear of those cycles.

    The model starts after the bank clear of a power-up reset, so that clear's
    reads fall before cycle 0. A read in cycle x is the SRAM's at the rising
    edge that ends cycle x, and a core reset that falls in cycle x keeps it.
    Writes follow the same rule, and the clear writes every bank in each of its
    cycles as it reads them.
    """

    LANDING_CYCLES = 150
    RELEASE_GUARD = (2, 4)
    RELEASE_EDGES = 2

    def __init__(self):
        self.fabric = Config()
        self.committed = Config()
        self.pending = Config()
        self.release_guard = self.RELEASE_GUARD
        self.counters = [0] * 6
        self.cycle = 0
        self.event = None
        self.events = []
        self.results = {}
        self.reset_low = None
        self.first_normal = None
        self.ignore_last = -1
        self.landings = []
        self.test_mode = False
        self.read_cycles = [set() for _ in range(BANKS)]
        self.write_cycles = [set() for _ in range(BANKS)]
        self.clears = [[-CLEAR_CYCLES, -1]]

    # core side
    def core_reset(self, low_cycles):
        """Pull rst_core_n low in this cycle for low_cycles cycles."""
        fall = self.cycle

        # keep the reads and writes up to the first edge in reset, also those of an event still in arrival
        event = self.event
        if event is not None and event.result is None:
            self.log_accesses(event.start, run_event(event.tracks, event.config))
        self.read_cycles = [{cycle for cycle in cycles if cycle <= fall} for cycles in self.read_cycles]
        self.write_cycles = [{cycle for cycle in cycles if cycle <= fall} for cycles in self.write_cycles]
        for clear in self.clears:
            clear[1] = min(clear[1], fall)
        self.clears = [clear for clear in self.clears if clear[0] <= clear[1]]
        self.clears.append(None)

        self.results = {cycle: word for cycle, word in self.results.items() if cycle <= fall}
        self.event = None
        self.counters = [0] * 6

        # The fabric cancels an open commit and sends the last committed set again after the reset.
        self.landings = []
        self.pending = self.committed.copy()
        self.reset_low = (fall, fall + low_cycles)
        self.release()

    def release(self):
        # With test_mode high the logic follows the pin, so the edge after the pin rises is already normal.
        rise = self.reset_low[1]
        self.first_normal = rise if self.test_mode else rise + self.RELEASE_EDGES
        self.ignore_last = self.first_normal + CLEAR_CYCLES - 1

        # the clear reads every bank in the cycles after the first normal edge
        self.clears[-1] = [self.first_normal + 1, self.first_normal + CLEAR_CYCLES]

    def core_in_reset(self):
        return self.reset_low is not None and self.reset_low[0] <= self.cycle <= self.first_normal

    def pin_low(self):
        return self.reset_low is not None and self.reset_low[0] < self.cycle < self.reset_low[1]

    def set_test_mode(self, on):
        """Raise test_mode with the core out of reset, or lower it while rst_core_n is low."""
        if on:
            assert not self.core_in_reset(), "test_mode rises while the core is in reset"
        else:
            assert self.pin_low(), "test_mode falls while rst_core_n is high"
        self.test_mode = on
        if self.pin_low():
            self.release()

    def step(self, lanes):
        """Apply one cycle of lane words: lanes[i] is None or (data, start)."""
        t = self.cycle
        self.landings = [item for item in self.landings if not self.land(item, t)]
        if self.event is not None and t - self.event.start >= EVENT_CYCLES:
            self.event = None

        # close the event for a start on a lane that has not joined it
        event = self.event
        if event is not None and t - event.start >= EARLY_OPEN and t > self.ignore_last:
            if any(lanes[lane] is not None and lanes[lane][1] and not event.joined[lane] for lane in (0, 1)):
                self.event = None

        guard_low = self.ignore_last - self.release_guard[0]
        guard_high = self.ignore_last + self.release_guard[1]
        if any(lanes) and self.reset_low is not None and guard_low <= t <= guard_high:
            raise AssertionError(f"lane word in cycle {t}, at the end of the bank clear")
        if t > self.ignore_last:
            for lane in (0, 1):
                if lanes[lane] is not None:
                    self.lane_word(lane, lanes[lane][0] & ((1 << 96) - 1), lanes[lane][1])

        event = self.event
        if event is not None and t - event.start == ARRIVAL_LAST:
            event.result = run_event(event.tracks, event.config)
            self.log_accesses(event.start, event.result)
            self.counters[QUEUE_DROPS] += event.result.queue_drops
            self.counters[CUTOFF_DROPS] += event.result.cutoff_drops
            for index, word in enumerate(event.result.words):
                self.results[event.start + RESULT_FIRST + index] = word
        self.cycle += 1

    def log_accesses(self, start, result):
        for accesses, logged in ((result.reads, self.read_cycles), (result.writes, self.write_cycles)):
            for offset, bank in accesses:
                cycle = start + offset
                assert cycle not in logged[bank], f"bank {bank} used twice in cycle {cycle}"
                logged[bank].add(cycle)

    def bank_reads(self, first=None, last=None, logged=None):
        """Reads of each bank in cycles first to last - 1; None leaves that end open."""
        low = -(1 << 60) if first is None else first
        high = (1 << 60) if last is None else last
        logged = self.read_cycles if logged is None else logged
        counts = [sum(1 for cycle in cycles if low <= cycle < high) for cycles in logged]
        for clear_first, clear_last in self.clears:
            overlap = max(0, min(clear_last + 1, high) - max(clear_first, low))
            counts = [count + overlap for count in counts]
        return counts

    def bank_writes(self, first=None, last=None):
        """Writes of each bank in cycles first to last - 1."""
        return self.bank_reads(first, last, self.write_cycles)

    def last_access(self):
        cycles = [max(cycles) for cycles in self.read_cycles + self.write_cycles if cycles]
        return max(cycles + [clear[1] for clear in self.clears])

    def land(self, item, t):
        _, settled, config = item
        if t >= settled:
            self.pending = config
            return True
        return False

    def open_event(self, t):
        for first, settled, _ in self.landings:
            if first <= t < settled:
                raise AssertionError(f"event opens in cycle {t} while a configuration lands")
        self.event = Event(t, self.pending.copy())
        self.events.append(self.event)
        self.count(EVENT_COUNT)

    def count(self, index):
        self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF

    def lane_word(self, lane, data, start):
        t = self.cycle
        event = self.event
        if event is None:
            if start:
                self.open_event(t)
                self.event.joined[lane] = True
                self.accept(lane, data)
            else:
                self.count(INPUT_DROPS)
            return
        offset = t - event.start
        if start:
            if event.joined[lane] or offset > ARRIVAL_LAST:
                event.refused[lane] = True
                self.count(REFUSED_STARTS)
                self.count(INPUT_DROPS)
            else:
                event.joined[lane] = True
                self.accept(lane, data)
            return
        if event.joined[lane] and not event.refused[lane] and offset <= ARRIVAL_LAST:
            self.accept(lane, data)
        else:
            self.count(INPUT_DROPS)

    def accept(self, lane, data):
        event = self.event
        if len(event.tracks) >= MAX_TRACKS:
            self.count(INPUT_DROPS)
            return
        event.tracks.append((self.cycle - event.start, lane, data))
        self.count(TRACK_COUNT)

    def idle(self):
        """True when no event is open and no result word is still to come."""
        return (self.event is None or self.cycle - self.event.start >= EVENT_CYCLES) and \
            all(cycle < self.cycle for cycle in self.results) and self.cycle > self.ignore_last

    # fabric side
    def write(self, addr, data, landing="now", first=None):
        """Write a register; a commit lands now, in a window, exactly, or old or new (a cancelled transfer).

        A window opens at the commit, or at cycle first where the bench bounds the commit's completion. An
        exact commit is loaded at the core edge that begins cycle first, so an event that opens in that cycle
        or later gets the set.
        """
        if (addr & 0xFFC) != ADDR_COMMIT:
            self.fabric.write(addr, data)
            return
        self.committed = self.fabric.copy()
        if landing == "now":
            self.pending = self.fabric.copy()
        elif landing == "window":
            first = self.cycle if first is None else first
            self.landings.append((first, self.cycle + self.LANDING_CYCLES + 1, self.fabric.copy()))
        elif landing == "exact":
            assert first is not None and first > self.cycle
            self.landings.append((first, first, self.fabric.copy()))
        elif landing == "new":
            self.pending = self.fabric.copy()
        elif landing == "old":
            pass
        else:
            raise ValueError(landing)

    def fabric_reset(self):
        assert not self.landings, "fabric reset while a configuration lands"
        self.fabric = Config()
        self.committed = Config()

    def read(self, addr):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return int(self.core_in_reset()) << 1
        if ADDR_COUNTERS <= addr < ADDR_COUNTERS + 24:
            if self.core_in_reset():
                return 0
            return self.counters[(addr - ADDR_COUNTERS) // 4]
        return self.fabric.registers().get(addr, 0)
