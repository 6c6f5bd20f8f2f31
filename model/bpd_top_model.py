import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bpd_part_model import PartitionModel  # noqa: E402

CARRIERS = 32
SLOTS = 8
QUEUE_DEPTH = 32
MAX_HALF_WIDTH = 80
COUNT_MAX = (1 << 17) - 1
HOLD_16 = 65535
ID_VALUE = 0x42504401

# REGISTER ADDRESSES
ADDR_ID = 0x000
ADDR_CARRIER_EN = 0x004
ADDR_UW_LO = 0x008
ADDR_UW_HI = 0x00C
ADDR_SCALE = 0x010
ADDR_PAGE_SW = 0x014
ADDR_PAGE_STATE = 0x018
ADDR_MALFORMED = 0x01C
ADDR_DROPPED = 0x020
ADDR_NCR_TIME = 0x024
ADDR_NCR_MARK = 0x028
ADDR_CLOCK_EN = 0x02C
ADDR_PLAN = 0x800


def plan_entry(end, half_width, demodulator, valid=True):
    return (end & COUNT_MAX) | ((half_width & 0x7F) << 17) | ((demodulator & 31) << 24) | (int(valid) << 31)


def split_entry(value):
    return {
        "end": value & COUNT_MAX,
        "half_width": (value >> 17) & 0x7F,
        "demodulator": (value >> 24) & 31,
        "valid": (value >> 31) & 1,
    }


def pack_report(carrier, demodulator, slot, page, best):
    word = ((carrier & 31) << 28) | ((demodulator & 31) << 33) | ((slot & 7) << 38) | ((page & 1) << 41)
    if best is not None:
        power, tag, bin_index = best
        word |= (power & 0xFFFF) | ((tag & 0xFF) << 16) | ((bin_index & 0xF) << 24) | (1 << 42)
    return word


def unpack_report(word):
    return {
        "power": word & 0xFFFF,
        "tag": (word >> 16) & 0xFF,
        "bin": (word >> 24) & 0xF,
        "carrier": (word >> 28) & 31,
        "demodulator": (word >> 33) & 31,
        "slot": (word >> 38) & 7,
        "page": (word >> 41) & 1,
        "found": (word >> 42) & 1,
    }


class Report:
    def __init__(self, word, position, carrier, slot, entry):
        self.word = word
        self.position = position     # stream position of the closing sample
        self.carrier = carrier
        self.slot = slot
        self.entry = entry


class CarrierSlot:
    def __init__(self):
        self.open = False
        self.slot = 0
        self.page = 0
        self.entry = None
        self.best = None


class TopModel:
    def __init__(self, num_bins=8, hit_delay=0):
        self.num_bins = num_bins
        self.hit_delay = hit_delay   # sample events of the carrier between a sample and its hit reaching the matcher
        self.plan = [0] * 512
        self.reports = []
        self.position = 0
        self.reset_sample_domain()

    # SAMPLE DOMAIN RESET
    def reset_sample_domain(self):
        self.parts = [PartitionModel(self.num_bins) for _ in range(4)]
        self.tags = [0] * CARRIERS
        self.counts = [0] * CARRIERS
        self.restart = [False] * CARRIERS
        self.carrier_en = 0
        self.uw = 0
        self.scale = 0
        self.active_page = None
        self.pending_page = None
        self.slots = [CarrierSlot() for _ in range(CARRIERS)]
        self.pending_hits = [[] for _ in range(CARRIERS)]
        self.history_log = {}
        self.malformed = 0

    # SETTINGS
    def set_carrier_en(self, mask):
        for c in range(CARRIERS):
            if (self.carrier_en >> c) & 1 and not (mask >> c) & 1:
                self.pending_hits[c] = []
        self.carrier_en = mask & 0xFFFFFFFF
        for k in range(4):
            self.parts[k].set_carrier_en((self.carrier_en >> (8 * k)) & 0xFF)

    def set_uw(self, value):
        self.uw = value & ((1 << 64) - 1)
        for part in self.parts:
            part.uw = self.uw

    def set_scale(self, value):
        self.scale = value & 0xFF
        for part in self.parts:
            part.scale = self.scale

    # TIME PLAN
    def plan_write_allowed(self, index, value):
        page = index >> 8
        if page == self.active_page or page == self.pending_page:
            return False
        fields = split_entry(value)
        if fields["valid"] and fields["half_width"] > MAX_HALF_WIDTH:
            return False
        return True

    def write_plan(self, index, value):
        ok = self.plan_write_allowed(index, value)
        if ok:
            self.plan[index] = value & 0xFFFFFFFF
        return ok

    def page_switch(self, page):
        if self.pending_page is not None or page == self.active_page:
            return False
        self.pending_page = page & 1
        return True

    def page_state(self):
        value = 1 << 4
        if self.active_page is not None:
            value |= 1 | (self.active_page << 1)
        if self.pending_page is not None:
            value |= 4 | (self.pending_page << 3)
        return value

    # APB REGISTERS
    def write_register(self, address, data):
        """Apply an APB write; returns False where the slave answers with apb_pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= ADDR_PLAN:
            return self.write_plan((address >> 2) & 511, data)
        if address == ADDR_CARRIER_EN:
            self.set_carrier_en(data)
        elif address == ADDR_UW_LO:
            self.set_uw((self.uw & ~0xFFFFFFFF) | data)
        elif address == ADDR_UW_HI:
            self.set_uw((self.uw & 0xFFFFFFFF) | (data << 32))
        elif address == ADDR_SCALE:
            self.set_scale(data)
        elif address == ADDR_PAGE_SW:
            return self.page_switch(data & 1)
        else:
            return False
        return True

    def read_register(self, address):
        """Return (value, ok) of an APB read; value is None where the model keeps no copy."""
        address &= 0xFFC
        if address >= ADDR_PLAN:
            return self.plan[(address >> 2) & 511], True
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CARRIER_EN: self.carrier_en,
            ADDR_UW_LO: self.uw & 0xFFFFFFFF,
            ADDR_UW_HI: self.uw >> 32,
            ADDR_SCALE: self.scale,
            ADDR_PAGE_SW: 0,
            ADDR_PAGE_STATE: self.page_state(),
            ADDR_MALFORMED: self.malformed,
            ADDR_DROPPED: None,
            ADDR_NCR_TIME: None,
            ADDR_NCR_MARK: None,
            ADDR_CLOCK_EN: None,
        }
        if address not in values:
            return None, False
        return values[address], True

    # MATCHER
    def _close(self, carrier):
        state = self.slots[carrier]
        entry = split_entry(state.entry)
        word = pack_report(carrier, entry["demodulator"], state.slot, state.page, state.best)
        self.reports.append(Report(word, self.position - 1, carrier, state.slot, state.entry))
        state.open = False
        return state.slot + 1

    def _load(self, carrier, first_slot):
        state = self.slots[carrier]
        state.open = False
        if self.active_page is None:
            return
        for slot in range(first_slot, SLOTS):
            entry = self.plan[(self.active_page << 8) | (carrier << 3) | slot]
            if (entry >> 31) & 1:
                state.open = True
                state.slot = slot
                state.page = self.active_page
                state.entry = entry
                state.best = None
                return

    def _hit(self, carrier, count, tag, power, bin_index):
        state = self.slots[carrier]
        if not state.open:
            return
        entry = split_entry(state.entry)
        if entry["end"] - entry["half_width"] <= count <= entry["end"] + entry["half_width"]:
            if state.best is None or power > state.best[0]:
                state.best = (power, tag, bin_index)

    def _sample_event(self, carrier, count, enabled, first_after_marker):
        state = self.slots[carrier]
        if first_after_marker:
            if state.open:
                self._close(carrier)
            if enabled:
                self._load(carrier, 0)
            return
        if not state.open:
            return
        if not enabled:
            self._close(carrier)
            return
        entry = split_entry(state.entry)
        if count >= entry["end"] + entry["half_width"] + 4:
            next_slot = self._close(carrier)
            self._load(carrier, next_slot)

    # CHANNELIZER WORD
    def word(self, data):
        data &= 0xFFFFFFFF
        position = self.position
        self.position += 1
        if data >> 22:
            self.malformed = min(HOLD_16, self.malformed + 1)
            return
        i = data & 0xFF
        q = (data >> 8) & 0xFF
        i = i - 256 if i & 0x80 else i
        q = q - 256 if q & 0x80 else q
        carrier = (data >> 16) & 31
        marker = (data >> 21) & 1
        if marker:
            self.restart = [True] * CARRIERS
            if self.pending_page is not None:
                self.active_page = self.pending_page
                self.pending_page = None
        first_after_marker = self.restart[carrier]
        if first_after_marker:
            self.counts[carrier] = 0
            self.restart[carrier] = False
        count = self.counts[carrier]
        tag = self.tags[carrier]
        self.tags[carrier] = (tag + 1) & 0xFF
        self.counts[carrier] = min(COUNT_MAX, count + 1)
        enabled = (self.carrier_en >> carrier) & 1

        # hits whose delay has run out reach the matcher first
        waiting = [(h[0] - 1,) + h[1:] for h in self.pending_hits[carrier]]
        due = [h for h in waiting if h[0] <= 0]
        self.pending_hits[carrier] = [h for h in waiting if h[0] > 0]
        for _, hit_count, hit_tag, power, bin_index in due:
            self._hit(carrier, hit_count, hit_tag, power, bin_index)

        self._sample_event(carrier, count, enabled, first_after_marker)
        if not enabled:
            return
        self.history_log.setdefault((carrier, tag), []).append((position, ((q & 0xFF) << 8) | (i & 0xFF)))
        part = self.parts[carrier >> 3]
        offset = part.push(carrier & 7, i, q, tag)
        if offset is not None and offset.hit_bin is not None:
            hit = (self.hit_delay, count, tag, offset.powers[offset.hit_bin], offset.hit_bin)
            if self.hit_delay == 0:
                self._hit(carrier, *hit[1:])
            else:
                self.pending_hits[carrier].append(hit)

    def idle(self):
        self.position += 1

    # SCAN MODE
    def scan_dropped(self, since=0):
        # While scan_mode is high no report leaves, so the queue keeps the first 32 since the reset.
        return max(0, len(self.reports) - since - QUEUE_DEPTH)

    # HISTORY
    def history_word(self, partition, address):
        return self.parts[partition].history_word((address >> 6) & 7, address & 63)

    def readout(self, partition, address, position, settle=128):
        # Lanes written within settle positions of the request are left undefined, because the
        # sample path latency up to the history write is not part of the interface.
        carrier = (partition << 3) | ((address >> 6) & 7)
        data = 0
        mask = 0
        for lane in range(4):
            tag = ((address & 63) << 2) | lane
            writes = self.history_log.get((carrier, tag), [])
            before = [w for w in writes if w[0] <= position - settle]
            near = [w for w in writes if position - settle < w[0] <= position + 4]
            if before and not near:
                data |= before[-1][1] << (16 * lane)
                mask |= 1 << lane
        return data, mask
