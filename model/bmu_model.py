# bmu reference model

CELLS = 384
QUEUES = 256
STATIONS = 32
LINKS = 3

# A TID without TX activity on its link for QUIET cycles has ended its burst. An event reaches
# the TX ports within LAG cycles, the reader being up to eight beats ahead of the egress.
QUIET = 24
LAG = 40
FREE_LATENCY = 128

ID_VALUE = 0x0000_424D_5500_0001

ADDR_ID = 0x0000
ADDR_STATUS = 0x0008
ADDR_CONFIG = 0x0010
ADDR_MBIST_CONTROL = 0x0018
ADDR_MBIST_STATUS = 0x0020
ADDR_COUNT_DISCARDS = 0x0028
ADDR_COUNT_BA_IGNORED = 0x0030
ADDR_COUNT_BA_OUTSIDE = 0x0038
ADDR_COUNT_EVENTS = 0x0040
ADDR_STATION_LIMIT = 0x0400
ADDR_STATION_MAP = 0x0800
ADDR_WINDOW_START = 0x1000

REASON_CELLS = 1
REASON_LIMIT = 2
REASON_SN = 3
REASON_FRAMING = 4
REASON_MBIST = 5


def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def sn_add(a, b):
    return (a + b) & 0xFFF


def sn_diff(a, b):
    return (a - b) & 0xFFF


def sn_in(sn, first, last_excl):
    return sn_diff(sn, first) < sn_diff(last_excl, first)


def payload_beats(length):
    return (length + 31) // 32


def mpdu_cells(length):
    return (1 + payload_beats(length) + 3) // 4


def tx_beats(length):
    return 2 + (length + 15) // 16


def last_keep(length):
    if length % 16 == 0:
        return 0xFFFF
    return (1 << (length % 16)) - 1


class Mpdu:
    def __init__(self, station, tid, sn, length, tag):
        self.station = station
        self.tid = tid
        self.queue = station * 8 + tid
        self.sn = sn
        self.length = length
        self.tag = tag
        self.cells = mpdu_cells(length) if length > 0 else 1
        self.beats = []
        self.complete = False
        self.released = False
        self.released_cycle = 0
        self.sends = 0


class IngressExpect:
    def __init__(self, kind, tag, cycle, name):
        self.kind = kind
        self.tag = tag
        self.cycle = cycle
        self.name = name
        self.address = 0
        self.reasons = 0
        self.station = self.tid = self.sn = 0
        self.type_seen = 0
        self.statuses = 1
        self.mask = 0
        self.value = 0
        self.check_data = False
        self.range = None
        self.write_queue = -1
        self.write_value = 0
        self.map_write = None
        self.item = None
        self.either = False  # station-limit discard, or admitted late by a header held in the ingress


class FreeBatch:
    def __init__(self, cells, start, wait_queue, station):
        self.cells = cells
        self.start = start
        self.reported = False
        self.wait_queue = wait_queue
        self.station = station


class QueueState:
    def __init__(self, queue):
        self.queue = queue
        self.reset()

    def reset(self):
        self.expected_sn = 0
        self.window_start = 0
        self.next_sn = 0
        self.committed_sn = 0
        self.acked = set()
        self.items = {}
        self.owner = -1
        self.retry_count = 0
        self.retry_alternative = -1  # the count had the claim come after a window move
        self.retry_armed = False
        self.retry_maybe = False
        self.retry_armed_cycle = 0
        self.release_pending = False
        self.burst_open = False
        self.burst_link = -1
        self.burst_retry = False
        self.burst_previous = 0
        self.burst_retry_value = 0
        self.burst_count = 0
        self.burst_last = -1000
        self.snapshots = []    # bitmaps the running retry burst may have been given
        self.event_cycle = -1000  # latest block-ack or release from the owner
        self.new_cycle = -1000    # latest first transmission of an MPDU
        self.stop_cycle = -1
        self.window_expects = []
        # states before recent block-acks and releases, for a claim made before them
        self.priors = []

    def in_flight(self):
        return sn_diff(self.committed_sn, self.window_start)

    def held_mpdus(self):
        return sn_diff(self.expected_sn, self.window_start)


class BmuModel:
    """Transaction-level model of the block as its ports and registers show it."""

    def __init__(self, error_limit=10):
        self.now = 0
        self.errors = []
        self.error_limit = error_limit
        self.queues = [QueueState(q) for q in range(QUEUES)]
        self.drop_count_mode = 0
        self.stats = dict(admitted=0, sent=0, retried=0, acked=0, dropped=0, discards=0,
                          window_completions=0, drops=0, register_responses=0)
        self.reset(False)

    def reset(self, mbist):
        self.mbist_mode = mbist
        self.retry_limit = 7
        self.burst_limit = 64
        self.station_limit = [CELLS] * STATIONS
        self.station_held = [0] * STATIONS
        self.map_now = [[0xFF] * STATIONS for _ in range(LINKS)]
        self.map_old = [[0xFF] * STATIONS for _ in range(LINKS)]
        self.map_cycle = [[-1000] * STATIONS for _ in range(LINKS)]
        self.awake = [[False] * STATIONS for _ in range(LINKS)]
        self.doze_cycle = [[-1000] * STATIONS for _ in range(LINKS)]
        for qs in self.queues:
            qs.reset()
        self.held = 0
        self.promised_total = 0
        self.limit_open = None
        self.undecided_cells = 0
        self.batches = []
        self.released_log = []
        self.ingress_expects = []
        self.discards = 0
        self.ba_ignored = []
        self.ba_outside = []
        self.unknown_events = []
        self.rx_active = False
        self.rx_beats = []
        self.rx_item = None
        self.tx_item = [None] * LINKS
        self.tx_retry = [0] * LINKS

    def error(self, message):
        self.errors.append("[%d] %s" % (self.now, message))

    # Free cells
    def free_optimistic(self):
        return CELLS - self.held

    def undrained(self, station=None):
        server = -1000
        cells = 0
        for b in self.batches:
            if not b.reported:
                if station is None or b.station == station:
                    cells += b.cells
                continue
            # owed cells are freed by the end of the retry burst that was running
            if b.wait_queue >= 0:
                self.settle(self.queues[b.wait_queue])
            start = b.start + FREE_LATENCY
            if b.wait_queue >= 0:
                start = max(start, self.now + FREE_LATENCY)
            start = max(start, server)
            finish = start + 2 * b.cells
            server = finish
            if station is not None and b.station != station:
                continue
            if self.now < start:
                cells += b.cells
            elif self.now < finish:
                cells += (finish - self.now + 1) // 2
        return cells

    def prune_batches(self):
        server = -1000
        while self.batches:
            b = self.batches[0]
            if not b.reported or b.wait_queue >= 0:
                break
            start = max(b.start + FREE_LATENCY, server)
            if start + 2 * b.cells + 4 < self.now:
                self.batches.pop(0)
            else:
                break
            server = start + 2 * b.cells

    def free_pessimistic(self):
        self.prune_batches()
        return CELLS - self.held - self.undrained() - self.undecided_cells

    def released_since(self, cycle):
        return sum(cells for when, cells in self.released_log if when >= cycle)

    def release_range(self, qs, first, count, owed):
        cells = 0
        for i in range(count):
            sn = sn_add(first, i)
            item = qs.items.get(sn)
            if item is None:
                self.error("model: queue %d releases SN %d, which it does not hold" % (qs.queue, sn))
                continue
            if item.released:
                continue
            item.released = True
            item.released_cycle = self.now
            cells += item.cells
            self.held -= item.cells
            self.station_held[qs.queue // 8] -= item.cells
            qs.acked.discard(sn)
        self.batches.append(FreeBatch(cells, self.now, qs.queue if owed else -1, qs.queue // 8))
        self.limit_reopen(qs.queue // 8)
        self.released_log.append((self.now, cells))
        if len(self.released_log) > 4096:
            self.released_log.pop(0)

    def report_batch(self):
        for b in self.batches:
            if not b.reported:
                b.reported = True
                b.start = self.now
                return

    # Bursts
    def tx_busy(self, q):
        return any(item is not None and item.queue == q for item in self.tx_item)

    def end_burst(self, qs):
        if not qs.burst_open:
            return
        qs.burst_open = False
        for b in self.batches:
            if b.wait_queue == qs.queue:
                b.wait_queue = -1
                b.start = max(b.start, self.now)
        qs.committed_sn = qs.next_sn
        if qs.release_pending:
            qs.release_pending = False
            qs.owner = -1
            if qs.window_start != qs.committed_sn:
                self.arm_retry(qs)
        elif qs.window_start == qs.committed_sn:
            qs.owner = -1

    def settle(self, qs):
        if qs.burst_open and self.now - qs.burst_last > QUIET and not self.tx_busy(qs.queue):
            self.end_burst(qs)

    def arm_retry(self, qs):
        if not qs.retry_armed:
            qs.retry_armed_cycle = self.now
        qs.retry_armed = True

    def first_unacked(self, qs, start):
        sn = start
        while sn != qs.committed_sn and sn in qs.acked:
            sn = sn_add(sn, 1)
        return sn

    def burst_surely_running(self, qs):
        if not qs.burst_open or qs.burst_retry:
            return False
        if not self.awake[qs.burst_link][qs.queue // 8]:
            return False
        beats = count = 0
        sn = qs.next_sn
        while sn != qs.expected_sn and count < 8:
            item = qs.items.get(sn)
            if item is None or not item.complete:
                break
            beats += 1 + payload_beats(item.length)
            count += 1
            sn = sn_add(sn, 1)
        if qs.burst_count + count + 1 > self.burst_limit:
            return False
        if sn_diff(qs.next_sn, qs.window_start) + 3 > 64:
            return False
        return count >= 2 and beats >= 24

    def burst_state(self, qs):
        self.settle(qs)
        if not qs.burst_open:
            return 0
        if qs.burst_retry or qs.next_sn == qs.committed_sn or self.burst_surely_running(qs):
            return 1
        return 2

    # Host packets
    def host_beat(self, data, last):
        if not self.rx_active:
            self.rx_active = True
            self.rx_beats = []
            self.rx_header_cycle = self.now
            self.rx_type = field(data, 3, 0)
            self.rx_item = None
            if self.rx_type == 1:
                self.mpdu_header(data)
        self.rx_beats.append(data)
        item = self.rx_item
        if self.rx_type == 1 and item is not None:
            item.beats.append(data)
            # a missing tlast on the last payload beat is known at that beat
            if (not self.rx_decided and not last and item.length > 0
                    and len(self.rx_beats) == 1 + payload_beats(item.length)):
                self.rx_decided = True
                if self.rx_verdict == 1:
                    self.held -= item.cells
                    self.station_held[item.station] -= item.cells
                self.expect_discard(item, 1 << REASON_FRAMING)
        if last:
            self.rx_active = False
            self.packet_end()

    def mpdu_header(self, data):
        station = field(data, 12, 8)
        tid = field(data, 15, 13)
        sn = field(data, 27, 16)
        length = field(data, 43, 32)
        item = Mpdu(station, tid, sn, length, field(data, 63, 48))
        qs = self.queues[item.queue]
        free_low = self.free_pessimistic()
        free_high = self.free_optimistic()
        freeing = False
        self.rx_item = item
        if self.mbist_mode:
            verdict = 1 << REASON_MBIST
        elif length == 0:
            verdict = 1 << REASON_FRAMING
        elif sn != qs.expected_sn:
            verdict = 1 << REASON_SN
        elif item.cells > free_high:
            verdict = 1 << REASON_CELLS
        elif item.cells > free_low:
            verdict = (1 << REASON_CELLS) | 1
        elif self.station_held[station] + item.cells > self.station_limit[station]:
            verdict = 1 << REASON_LIMIT
        elif self.station_held[station] + self.undrained(station) + item.cells > self.station_limit[station]:
            verdict = 1 << REASON_LIMIT
            freeing = True
        else:
            verdict = 1
        self.rx_verdict = verdict
        self.rx_decided = False
        if self.limit_open is not None and self.limit_open.either and self.limit_open.station == station:
            self.error("bench: MPDU tag %d of station %d sent behind a header whose admission is still open"
                       % (item.tag, station))
        if verdict == 1:
            self.promised_total += item.cells
            self.held += item.cells
            self.station_held[station] += item.cells
        elif not verdict & 1:
            # the ingress decides on the header, so its completion can come before the packet ends
            self.rx_decided = True
            self.expect_discard(item, verdict)
            if verdict == 1 << REASON_LIMIT:
                self.limit_open = self.ingress_expects[-1]
                if freeing:
                    self.limit_either(self.limit_open)
        else:
            self.error("bench: MPDU tag %d (queue %d SN %d, %d cells) sent with %d to %d cells free"
                       % (item.tag, item.queue, sn, item.cells, free_low, free_high))

    def expect_discard(self, item, verdict):
        e = IngressExpect(1, item.tag, self.now,
                          "discard of tag %d (queue %d SN %d)" % (item.tag, item.queue, item.sn))
        e.reasons = verdict & ~1
        e.station, e.tid, e.sn = item.station, item.tid, item.sn
        e.item = item
        self.ingress_expects.append(e)

    # Station limit against cells being freed. The ingress judges a header again in every cycle it waits
    # in its decision stage, with the cells of its station freed meanwhile no longer counted. A header
    # that fits only once cells still on their way back are freed, or that waits behind a full
    # completion FIFO while they are freed, is either discarded for the limit or admitted late, as the
    # ports then show.
    def limit_either(self, e):
        e.either = True
        self.undecided_cells += e.item.cells

    def limit_reopen(self, station):
        e = self.limit_open
        if e is None or e.either or e.station != station:
            return
        if self.station_held[station] + e.item.cells <= self.station_limit[station]:
            self.limit_either(e)

    def admit_late(self, e):
        item = e.item
        qs = self.queues[item.queue]
        if e is self.limit_open:
            self.limit_open = None
        self.undecided_cells -= item.cells
        if item.sn != qs.expected_sn:
            self.error("%s: admitted late with the expected SN at %d" % (e.name, qs.expected_sn))
        self.promised_total += item.cells
        self.held += item.cells
        self.station_held[item.station] += item.cells
        item.complete = True
        qs.items[item.sn] = item
        qs.expected_sn = sn_add(qs.expected_sn, 1)
        self.stats["admitted"] += 1
        self.stats["admitted_late"] = self.stats.get("admitted_late", 0) + 1

    def admit_undecided(self, q, sn):
        for i, e in enumerate(self.ingress_expects):
            if e.either and e.item.queue == q and e.item.sn == sn:
                del self.ingress_expects[i]
                self.admit_late(e)
                return

    def packet_end(self):
        kind = self.rx_type
        header = self.rx_beats[0]
        tag = field(header, 63, 48)
        if kind == 1:
            item = self.rx_item
            expected_beats = 1 + payload_beats(item.length) if item.length > 0 else -1
            framing_bad = item.length == 0 or len(self.rx_beats) != expected_beats
            verdict = self.rx_verdict
            if self.rx_decided:
                return
            if framing_bad:
                if verdict == 1:
                    self.held -= item.cells
                    self.station_held[item.station] -= item.cells
                verdict = 1 << REASON_FRAMING
            if verdict == 1:
                qs = self.queues[item.queue]
                item.complete = True
                qs.items[item.sn] = item
                qs.expected_sn = sn_add(qs.expected_sn, 1)
                self.stats["admitted"] += 1
                return
            self.expect_discard(item, verdict)
            return
        if kind in (2, 3) and len(self.rx_beats) == 1:
            self.register_packet(header)
            return
        if kind in (2, 3):
            e = IngressExpect(-1, tag, self.rx_header_cycle, "long register packet tag %d" % tag)
            e.type_seen = kind
            self.ingress_expects.append(e)
            return
        e = IngressExpect(6, tag, self.rx_header_cycle, "unknown packet type %d" % kind)
        e.type_seen = kind
        self.ingress_expects.append(e)

    # Registers
    @staticmethod
    def station_limit_index(address):
        if ADDR_STATION_LIMIT <= address < ADDR_STATION_LIMIT + 8 * STATIONS and address % 8 == 0:
            return (address - ADDR_STATION_LIMIT) // 8
        return None

    @staticmethod
    def map_index(address):
        if (ADDR_STATION_MAP <= address < ADDR_STATION_MAP + 0x300 and address % 8 == 0
                and (address - ADDR_STATION_MAP) % 0x100 < 8 * STATIONS):
            return (address - ADDR_STATION_MAP) // 0x100, ((address - ADDR_STATION_MAP) % 0x100) // 8
        return None

    @staticmethod
    def window_index(address):
        if ADDR_WINDOW_START <= address < ADDR_WINDOW_START + 8 * QUEUES and address % 8 == 0:
            return (address - ADDR_WINDOW_START) // 8
        return None

    def register_packet(self, data):
        address = field(data, 31, 16)
        value = field(data, 127, 64)
        write = field(data, 3, 0) == 2
        tag = field(data, 63, 48)
        e = IngressExpect(4 if write else 5, tag, self.now,
                          "%s of 0x%04x tag %d" % ("write" if write else "read", address, tag))
        e.address = address
        if write:
            self.register_write(e, address, value)
        else:
            self.register_read(e, address)
        self.ingress_expects.append(e)

    def register_write(self, e, address, value):
        if address == ADDR_CONFIG:
            self.retry_limit = field(value, 3, 0)
            self.burst_limit = field(value, 14, 8)
        elif address == ADDR_MBIST_CONTROL:
            pass
        elif self.station_limit_index(address) is not None:
            self.station_limit[self.station_limit_index(address)] = field(value, 8, 0)
        elif self.map_index(address) is not None:
            e.map_write = self.map_index(address) + (field(value, 7, 0),)
        elif self.window_index(address) is not None:
            q = self.window_index(address)
            qs = self.queues[q]
            self.settle(qs)
            if qs.held_mpdus() != 0 or (self.rx_active and self.rx_type == 1):
                e.statuses = 1 << 2
            elif self.queue_undrained(q):
                e.statuses = (1 << 2) | 1
                e.write_queue, e.write_value = q, field(value, 11, 0)
            else:
                e.write_queue, e.write_value = q, field(value, 11, 0)
                self.apply_window_write(q, field(value, 11, 0))
        else:
            e.statuses = 1 << 1

    def queue_undrained(self, q):
        return any(item.released and self.now - item.released_cycle < 4 * LAG + 2 * CELLS
                   for item in self.queues[q].items.values())

    def apply_window_write(self, q, value):
        qs = self.queues[q]
        qs.window_start = qs.expected_sn = qs.next_sn = qs.committed_sn = value
        qs.acked = set()
        qs.retry_count = 0
        qs.retry_alternative = -1
        qs.retry_armed = False
        qs.retry_maybe = False

    def map_pending_value(self, link, station):
        for e in self.ingress_expects:
            if e.map_write and e.map_write[0] == link and e.map_write[1] == station:
                return e.map_write[2]
        return self.map_now[link][station]

    def register_read(self, e, address):
        if address == ADDR_ID:
            e.check_data, e.mask, e.value = True, (1 << 64) - 1, ID_VALUE
        elif address == ADDR_STATUS:
            e.check_data = True
            e.mask = 0x2 if self.mbist_mode else 0x3
            e.value = 0x2 if self.mbist_mode else 0x1
            if not self.mbist_mode:
                low = self.free_pessimistic()
                if self.rx_active and self.rx_type == 1 and self.rx_item is not None:
                    low -= self.rx_item.cells
                e.range = (16, 9, low, self.free_optimistic())
                e.promised_before = self.promised_total
        elif address == ADDR_CONFIG:
            e.check_data, e.mask = True, 0x7F0F
            e.value = (self.burst_limit << 8) | self.retry_limit
        elif address == ADDR_MBIST_CONTROL:
            e.statuses = 3
        elif address == ADDR_MBIST_STATUS:
            pass
        elif address == ADDR_COUNT_DISCARDS:
            e.check_data, e.mask = True, (1 << 64) - 1
            e.value = self.discards + sum(1 for x in self.ingress_expects if x.kind == 1)
        elif address in (ADDR_COUNT_BA_IGNORED, ADDR_COUNT_BA_OUTSIDE, ADDR_COUNT_EVENTS):
            log = {ADDR_COUNT_BA_IGNORED: self.ba_ignored, ADDR_COUNT_BA_OUTSIDE: self.ba_outside,
                   ADDR_COUNT_EVENTS: self.unknown_events}[address]
            e.check_data, e.mask, e.value = True, 0xFFFFFFFF00000000, 0
            e.range = (0, 32, sum(1 for c in log if c < self.now - 4 * LAG), len(log))
        elif self.station_limit_index(address) is not None:
            e.check_data, e.mask = True, 0x1FF
            e.value = self.station_limit[self.station_limit_index(address)]
        elif self.map_index(address) is not None:
            link, station = self.map_index(address)
            e.check_data, e.mask = True, 0xFF
            e.value = self.map_pending_value(link, station)
        elif self.window_index(address) is not None:
            qs = self.queues[self.window_index(address)]
            self.settle(qs)
            if self.queue_quiet(qs):
                e.check_data, e.mask = True, 0x7FF3FFF
                e.value = ((qs.in_flight() << 20) | (qs.retry_count << 16) | ((qs.owner + 1) << 12)
                           | qs.window_start)
        else:
            e.statuses = 1 << 1

    def queue_quiet(self, qs):
        if qs.burst_open or self.now - qs.burst_last < 2 * LAG:
            return False
        return not qs.window_expects and not qs.retry_armed and not qs.retry_maybe and qs.retry_alternative < 0

    # Completions
    def completion(self, beats):
        beat0 = beats[0]
        kind = field(beat0, 3, 0)
        if kind in (2, 3):
            if len(beats) != 1:
                self.error("completion kind %d has %d beats" % (kind, len(beats)))
            self.window_completion(beat0)
            return
        self.ingress_completion(beats)

    def ingress_completion(self, beats):
        beat0 = beats[0]
        kind = field(beat0, 3, 0)
        if not self.ingress_expects:
            self.error("unexpected completion kind %d (%016x)" % (kind, beat0))
            return
        e = self.ingress_expects.pop(0)
        while e.either and not (kind == 1 and field(beat0, 63, 48) == e.tag):
            self.admit_late(e)
            if not self.ingress_expects:
                self.error("unexpected completion kind %d (%016x)" % (kind, beat0))
                return
            e = self.ingress_expects.pop(0)
        if e is self.limit_open:
            self.limit_open = None
        if e.either:
            self.undecided_cells -= e.item.cells
        if e.kind == -1:
            if not (kind in (1, 6) or (kind in (4, 5) and field(beat0, 7, 4) != 0)):
                self.error("%s: answered by %016x, expected an error completion" % (e.name, beat0))
            return
        if kind != e.kind:
            self.error("%s: completion kind %d (%016x), expected kind %d" % (e.name, kind, beat0, e.kind))
            return
        if kind == 1:
            reason = field(beat0, 7, 4)
            if not (e.reasons >> reason) & 1:
                self.error("%s: discard reason %d, expected one of mask 0x%x" % (e.name, reason, e.reasons))
            if (field(beat0, 12, 8), field(beat0, 15, 13), field(beat0, 27, 16), field(beat0, 63, 48)) != \
                    (e.station, e.tid, e.sn, e.tag):
                self.error("%s: completion %016x has wrong station, TID, SN or tag" % (e.name, beat0))
            self.discards += 1
            self.stats["discards"] += 1
        elif kind in (4, 5):
            status = field(beat0, 7, 4)
            self.stats["register_responses"] += 1
            if field(beat0, 31, 16) != e.address or field(beat0, 63, 48) != e.tag:
                self.error("%s: completion %016x has wrong address or tag" % (e.name, beat0))
            if not (e.statuses >> status) & 1:
                self.error("%s: status %d, expected one of mask 0x%x" % (e.name, status, e.statuses))
            if (kind == 5) != (len(beats) == 2):
                self.error("%s: completion of %d beats" % (e.name, len(beats)))
            if kind == 4:
                self.write_done(e, status)
            elif status == 0 and len(beats) == 2:
                self.read_done(e, beats[1])
        elif kind == 6:
            if field(beat0, 11, 8) != e.type_seen:
                self.error("%s: completion %016x reports type %d" % (e.name, beat0, field(beat0, 11, 8)))

    def write_done(self, e, status):
        if e.map_write:
            link, station, value = e.map_write
            self.map_old[link][station] = self.map_now[link][station]
            self.map_now[link][station] = value
            self.map_cycle[link][station] = self.now
        if e.write_queue >= 0 and status == 0 and (e.statuses >> 2) & 1:
            self.apply_window_write(e.write_queue, e.write_value)

    def read_done(self, e, data):
        if e.check_data and (data & e.mask) != (e.value & e.mask):
            self.error("%s: read 0x%016x, expected 0x%016x under mask 0x%016x" % (e.name, data, e.value, e.mask))
        if e.range:
            lsb, width, low, high = e.range
            value = (data >> lsb) & ((1 << width) - 1)
            if e.address == ADDR_STATUS:
                # the free count may be sampled after the headers that follow the read
                high += self.released_since(e.cycle)
                low -= self.promised_total - e.promised_before
            if not low <= value <= high:
                self.error("%s: field %d outside %d to %d" % (e.name, value, low, high))

    def window_completion(self, beat0):
        kind = field(beat0, 3, 0)
        q = field(beat0, 12, 8) * 8 + field(beat0, 15, 13)
        start = field(beat0, 27, 16)
        count = field(beat0, 38, 32)
        qs = self.queues[q]
        if kind == 2:
            self.report_batch()
            self.stats["window_completions"] += 1
            if not qs.window_expects:
                self.error("unexpected window completion %016x for queue %d (window start %d)"
                           % (beat0, q, qs.window_start))
                return
            expect_start, expect_count, when = qs.window_expects.pop(0)
            if (start, count) != (expect_start, expect_count):
                self.error("window completion for queue %d: start %d count %d, expected start %d count %d "
                           "(block-ack at %d)" % (q, start, count, expect_start, expect_count, when))
            self.held_events(when)
            return
        self.drop_completion(qs, start, count, beat0)

    def held_events(self, accepted):
        # an advancing block-ack waits for a free completion and release entry, and the events behind it in
        # its receiver wait too, so every event since its acceptance may have taken effect only now
        for qs in self.queues:
            if qs.event_cycle < accepted:
                continue
            qs.event_cycle = self.now
            if qs.retry_armed and qs.retry_armed_cycle >= accepted:
                qs.retry_armed_cycle = self.now
            if qs.new_cycle >= accepted:
                qs.retry_maybe = True
            for prior in qs.priors:
                if prior["cycle"] >= accepted:
                    prior["cycle"] = self.now
            for item in qs.items.values():
                if item.released and item.released_cycle >= accepted:
                    item.released_cycle = self.now

    def unacked_in(self, basis, last_excl):
        count = 0
        sn = basis["start"]
        while sn != last_excl:
            if sn not in basis["acked"]:
                count += 1
            sn = sn_add(sn, 1)
        return count

    def drop_completion(self, qs, start, count, beat0):
        self.settle(qs)
        self.stats["drops"] += 1
        if qs.burst_open and qs.burst_retry:
            self.end_burst(qs)
        basis = dict(armed=qs.retry_armed or qs.retry_maybe, count=qs.retry_count,
                     alternative=qs.retry_alternative, start=qs.window_start, acked=set(qs.acked))
        # a block-ack still waiting for its completion may come after the drop and then changes nothing
        if start != qs.window_start and qs.window_expects:
            for prior in qs.priors:
                if prior["start"] == start:
                    basis = prior
                    qs.window_expects = []
                    break
        later_burst = False
        # the drop is chosen while no burst of the TID runs, so the end of a new burst seen on TX comes first
        if qs.burst_open:
            last = qs.committed_sn
            n = qs.committed_sn
            while True:
                flight = sn_diff(n, basis["start"])
                open_count = self.unacked_in(basis, n)
                if (count == flight and self.drop_count_mode != 2) or (count == open_count and self.drop_count_mode != 1):
                    last = n
                    break
                if n == qs.next_sn:
                    break
                n = sn_add(n, 1)
            qs.committed_sn = last
            if last == qs.next_sn:
                qs.burst_open = False
            else:
                later_burst = True
        in_flight = sn_diff(qs.committed_sn, basis["start"])
        unacked = self.unacked_in(basis, qs.committed_sn)
        if not basis["armed"] and not later_burst:
            self.error("drop %016x for queue %d without retry work" % (beat0, qs.queue))
        if basis["count"] != self.retry_limit and basis["alternative"] != self.retry_limit:
            self.error("drop %016x for queue %d at retry count %d, limit %d"
                       % (beat0, qs.queue, basis["count"], self.retry_limit))
        if start != basis["start"]:
            self.error("drop %016x for queue %d: first SN %d, window start %d"
                       % (beat0, qs.queue, start, qs.window_start))
        if count == in_flight and count == unacked:
            pass
        elif count == in_flight and self.drop_count_mode != 2:
            self.drop_count_mode = 1
        elif count == unacked and self.drop_count_mode != 1:
            self.drop_count_mode = 2
        else:
            self.error("drop %016x for queue %d: count %d, in flight %d, unacknowledged %d"
                       % (beat0, qs.queue, count, in_flight, unacked))
        self.stats["dropped"] += unacked
        self.release_range(qs, qs.window_start, sn_diff(qs.committed_sn, qs.window_start), False)
        self.report_batch()
        qs.window_start = qs.committed_sn
        qs.retry_count = 0
        qs.retry_alternative = -1
        qs.retry_armed = qs.retry_maybe = False
        qs.acked = set()
        if not later_burst:
            qs.owner = -1

    # Events
    def event(self, link, data):
        kind = field(data, 3, 0)
        station = field(data, 8, 4)
        q = station * 8 + field(data, 11, 9)
        if kind == 1:
            self.awake[link][station] = True
        elif kind == 2:
            self.awake[link][station] = False
            self.doze_cycle[link][station] = self.now
        elif kind == 3:
            self.block_ack(link, q, field(data, 27, 16), field(data, 95, 32))
        elif kind == 4:
            self.release_event(link, q)
        else:
            self.unknown_events.append(self.now)

    def keep_prior(self, qs):
        # keep the states of the last LAG cycles, which a claim already on its way may have seen
        qs.event_cycle = self.now
        qs.priors = [state for state in qs.priors if self.now - state["cycle"] <= LAG or qs.window_expects]
        qs.priors.append(dict(cycle=self.now, armed=qs.retry_armed or qs.retry_maybe, count=qs.retry_count,
                              alternative=qs.retry_alternative, start=qs.window_start, acked=set(qs.acked)))

    def first_unacked_in(self, qs, start, acked):
        sn = start
        while sn != qs.committed_sn and sn in acked:
            sn = sn_add(sn, 1)
        return sn

    def retry_fits(self, qs, state, sn, retry):
        return (sn_in(sn, state["start"], qs.committed_sn) and state["armed"] and self.count_fits(state, retry)
                and sn == self.first_unacked_in(qs, state["start"], state["acked"]))

    @staticmethod
    def count_fits(state, retry):
        return retry == state["count"] + 1 or (state["alternative"] >= 0 and retry == state["alternative"] + 1)

    def block_ack(self, link, q, ssn, bitmap):
        qs = self.queues[q]
        state = self.burst_state(qs)
        running = state != 0
        if qs.owner != link:
            # with no owner, a claim on its way may make this link the owner before the block-ack is taken
            if qs.owner < 0:
                qs.event_cycle = self.now
            self.ba_ignored.append(self.now)
            return
        if state == 2 and any((bitmap >> i) & 1 and sn_in(sn_add(ssn, i), qs.committed_sn, qs.next_sn)
                              for i in range(64)):
            self.error("bench: block-ack for queue %d acknowledges MPDUs of a burst that may be ending" % q)
        self.keep_prior(qs)
        qs.retry_maybe = False
        outside = False
        for i in range(64):
            if (bitmap >> i) & 1:
                sn = sn_add(ssn, i)
                if sn_in(sn, qs.window_start, qs.committed_sn):
                    qs.acked.add(sn)
                else:
                    outside = True
        if outside:
            self.ba_outside.append(self.now)
        old_start = qs.window_start
        moved = 0
        while qs.window_start != qs.committed_sn and qs.window_start in qs.acked:
            qs.window_start = sn_add(qs.window_start, 1)
            moved += 1
        if moved:
            qs.window_expects.append((qs.window_start, moved, self.now))
            qs.retry_count = 0
            qs.retry_alternative = -1
            self.stats["acked"] += moved
            self.release_range(qs, old_start, moved, running and qs.burst_retry)
            if running and qs.burst_retry and not sn_in(qs.burst_previous, qs.window_start, qs.committed_sn):
                qs.stop_cycle = self.now
        if qs.window_start == qs.committed_sn:
            qs.retry_armed = False
            if not running:
                qs.owner = -1
            if state == 2 and qs.next_sn != qs.committed_sn:
                qs.retry_maybe = True
        else:
            self.arm_retry(qs)

    def release_event(self, link, q):
        qs = self.queues[q]
        running = self.burst_state(qs) != 0
        if qs.owner != link:
            self.ba_ignored.append(self.now)
            return
        self.keep_prior(qs)
        if running and qs.burst_link == link:
            qs.release_pending = True
            qs.stop_cycle = self.now
            return
        qs.owner = -1
        if qs.window_start != qs.committed_sn:
            self.arm_retry(qs)

    # TX
    def tx_start(self, link, beat0):
        station = field(beat0, 12, 8)
        tid = field(beat0, 15, 13)
        q = station * 8 + tid
        sn = field(beat0, 27, 16)
        retry = field(beat0, 7, 4)
        qs = self.queues[q]
        where = "link %d queue %d SN %d retry %d" % (link, q, sn, retry)
        self.tx_item[link] = None
        self.tx_retry[link] = retry
        if field(beat0, 3, 0) != 1:
            self.error("%s: TX header type %d" % (where, field(beat0, 3, 0)))
        if sn not in qs.items:
            self.admit_undecided(q, sn)
        item = qs.items.get(sn)
        if item is None:
            self.error("%s: no such MPDU is held (window start %d, next SN %d, expected SN %d)"
                       % (where, qs.window_start, qs.next_sn, qs.expected_sn))
            return
        # settle the TID's previous burst before this MPDU counts as on the port
        self.settle(qs)
        self.tx_item[link] = item
        if not item.complete:
            self.error("%s: MPDU sent before the host finished writing it" % where)
        if item.released and self.now - item.released_cycle > LAG and not qs.window_expects:
            self.error("%s: MPDU sent %d cycles after it was freed" % (where, self.now - item.released_cycle))
        if not self.awake[link][station] and self.now - self.doze_cycle[link][station] > LAG:
            self.error("%s: station %d is not awake on link %d" % (where, station, link))
        if retry == 0:
            self.tx_new(link, qs, item, where)
        else:
            self.tx_repeat(link, qs, item, retry, where)
        item.sends += 1
        qs.burst_last = self.now
        if item.sends > 1 and retry == 0:
            self.error("%s: MPDU sent again without a retry count" % where)

    def check_claim(self, link, qs, where):
        station, tid = qs.queue // 8, qs.queue % 8
        allowed = (self.map_now[link][station] >> tid) & 1 or \
            (self.now - self.map_cycle[link][station] < LAG and (self.map_old[link][station] >> tid) & 1)
        if not allowed:
            self.error("%s: station map of link %d does not allow TID %d" % (where, link, tid))
        if qs.owner not in (-1, link):
            self.error("%s: burst started while link %d owns the TID" % (where, qs.owner))

    def tx_new(self, link, qs, item, where):
        continuing = (qs.burst_open and not qs.burst_retry and qs.burst_link == link
                      and item.sn == sn_add(qs.burst_previous, 1) and self.now - qs.burst_last <= QUIET)
        if item.sn != qs.next_sn:
            self.error("%s: new MPDU out of order, next SN to send is %d" % (where, qs.next_sn))
            return
        if not continuing:
            self.end_burst(qs)
            self.check_claim(link, qs, where)
            if qs.retry_armed and self.now - qs.retry_armed_cycle > LAG and not qs.window_expects:
                self.error("%s: new burst while retry work waits since cycle %d" % (where, qs.retry_armed_cycle))
            # a block-ack taken after this burst's end may have found its MPDUs unacknowledged
            if self.now - qs.event_cycle <= LAG:
                qs.retry_maybe = True
            qs.owner = link
            qs.burst_open = True
            qs.burst_link = link
            qs.burst_retry = False
            qs.burst_count = 0
            qs.stop_cycle = -1
        elif qs.stop_cycle >= 0 and self.now - qs.stop_cycle > LAG:
            self.error("%s: burst not stopped after the release at cycle %d" % (where, qs.stop_cycle))
        if sn_diff(item.sn, qs.window_start) >= 64:
            self.error("%s: window full, window start %d" % (where, qs.window_start))
        qs.next_sn = sn_add(qs.next_sn, 1)
        qs.burst_count += 1
        qs.burst_previous = item.sn
        qs.new_cycle = self.now
        self.stats["sent"] += 1

    def next_in(self, qs, acked, after):
        sn = sn_add(after, 1)
        while sn != qs.committed_sn and sn in acked:
            sn = sn_add(sn, 1)
        return sn

    def next_in_snapshot(self, qs, after):
        # the nearest next MPDU over every bitmap the burst may hold
        best = qs.committed_sn
        for acked in qs.snapshots:
            following = self.next_in(qs, acked, after)
            if sn_diff(following, after) < sn_diff(best, after):
                best = following
        return best

    def snapshot_allows(self, qs, after, sn):
        return any(self.next_in(qs, acked, after) == sn for acked in qs.snapshots)

    def tx_repeat(self, link, qs, item, retry, where):
        self.settle(qs)
        # a retry burst goes on through walks longer than QUIET, so a burst that fits both readings continues
        continuing = (qs.burst_retry and qs.burst_link == link and retry == qs.burst_retry_value
                      and 0 < sn_diff(item.sn, qs.burst_previous) < 64
                      and self.snapshot_allows(qs, qs.burst_previous, item.sn))
        fresh = ((qs.retry_armed or qs.retry_maybe)
                 and (retry == qs.retry_count + 1 or (qs.retry_alternative >= 0 and retry == qs.retry_alternative + 1))
                 and item.sn == self.first_unacked(qs, qs.window_start))
        self.stats["retried"] += 1
        if continuing and (qs.burst_open or not fresh):
            if qs.stop_cycle >= 0 and self.now - qs.stop_cycle > LAG:
                self.error("%s: retry burst not stopped after the event at cycle %d" % (where, qs.stop_cycle))
            recently_passed = item.released and self.now - item.released_cycle <= LAG
            if not sn_in(item.sn, qs.window_start, qs.committed_sn) and not recently_passed and not qs.window_expects:
                self.error("%s: retry outside the window %d to %d" % (where, qs.window_start, qs.committed_sn))
            qs.snapshots = [acked for acked in qs.snapshots if self.next_in(qs, acked, qs.burst_previous) == item.sn]
            qs.burst_open = True
            qs.burst_previous = item.sn
            qs.burst_count += 1
            return
        # a new claim means the TID's previous burst has ended
        self.end_burst(qs)
        qs.stop_cycle = -1
        chosen = dict(cycle=self.now, armed=qs.retry_armed or qs.retry_maybe, count=qs.retry_count,
                      alternative=qs.retry_alternative, start=qs.window_start, acked=set(qs.acked))
        if not self.retry_fits(qs, chosen, item.sn, retry):
            # the claim may have come before one of the latest block-acks or releases
            for prior in reversed(qs.priors):
                if (self.now - prior["cycle"] <= LAG or qs.window_expects) and self.retry_fits(qs, prior, item.sn, retry):
                    chosen = prior
                    if not sn_in(item.sn, qs.window_start, qs.committed_sn):
                        qs.stop_cycle = prior["cycle"]
                    break
        if not sn_in(item.sn, chosen["start"], qs.committed_sn):
            self.error("%s: retry outside the window %d to %d" % (where, qs.window_start, qs.committed_sn))
            return
        self.check_claim(link, qs, where)
        if not chosen["armed"]:
            self.error("%s: retry burst without retry work" % where)
        if not self.count_fits(chosen, retry):
            self.error("%s: retry count %d, expected %d" % (where, retry, chosen["count"] + 1))
        if retry > self.retry_limit:
            self.error("%s: retry past the limit %d, the MPDUs should have been dropped" % (where, self.retry_limit))
        first = self.first_unacked_in(qs, chosen["start"], chosen["acked"])
        if item.sn != first:
            self.error("%s: retry burst does not start at the first unacknowledged SN %d" % (where, first))
        # the claim delivered the bitmap of its own time, before or after the latest events
        qs.snapshots = [set(chosen["acked"])]
        qs.snapshots += [set(prior["acked"]) for prior in qs.priors
                         if (self.now - prior["cycle"] <= LAG or qs.window_expects) and prior is not chosen]
        if chosen["cycle"] != self.now:
            qs.snapshots.append(set(qs.acked))
        # a window move between the choice and the claim leaves the count at 0 or at this burst's count,
        # depending on the order in which the loop takes the two
        if chosen["start"] == qs.window_start:
            qs.retry_count = retry
            qs.retry_alternative = -1
        else:
            qs.retry_alternative = retry
        qs.retry_armed = False
        # a block-ack or release taken after the claim may have armed the retry again
        qs.retry_maybe = self.now - qs.event_cycle <= LAG
        qs.owner = link
        qs.burst_open = True
        qs.burst_link = link
        qs.burst_retry = True
        qs.burst_retry_value = retry
        qs.burst_previous = item.sn
        qs.burst_count = 1

    def tx_end(self, link, beats):
        """beats: list of (data, keep, last) for one MPDU."""
        item = self.tx_item[link]
        self.tx_item[link] = None
        if item is None:
            return
        self.queues[item.queue].burst_last = self.now
        where = "link %d queue %d SN %d" % (link, item.queue, item.sn)
        count = tx_beats(item.length)
        if len(beats) != count:
            self.error("%s: %d TX beats, expected %d for %d bytes" % (where, len(beats), count, item.length))
            return
        for k, (data, keep, last) in enumerate(beats):
            expected_keep = last_keep(item.length) if k == count - 1 else 0xFFFF
            if k == 0:
                expected = (item.beats[0] & ((1 << 128) - 1) & ~0xF0) | (self.tx_retry[link] << 4)
            elif k == 1:
                expected = item.beats[0] >> 128
            else:
                expected = (item.beats[1 + (k - 2) // 2] >> (((k - 2) % 2) * 128)) & ((1 << 128) - 1)
            byte_mask = 0
            for b in range(16):
                if (expected_keep >> b) & 1:
                    byte_mask |= 0xFF << (8 * b)
            if keep != expected_keep:
                self.error("%s: beat %d tkeep %04x, expected %04x" % (where, k, keep, expected_keep))
            if bool(last) != (k == count - 1):
                self.error("%s: beat %d tlast %d" % (where, k, last))
            if (data & byte_mask) != (expected & byte_mask):
                self.error("%s: beat %d data %032x, expected %032x" % (where, k, data, expected))
                break

    # End of a run
    def check_drained(self, phase):
        for qs in self.queues:
            self.settle(qs)
            if qs.held_mpdus():
                self.error("%s: queue %d still holds %d MPDUs" % (phase, qs.queue, qs.held_mpdus()))
            if qs.window_expects:
                self.error("%s: queue %d misses %d window completions" % (phase, qs.queue, len(qs.window_expects)))
        if self.ingress_expects:
            self.error("%s: %d completions missing, first: %s"
                       % (phase, len(self.ingress_expects), self.ingress_expects[0].name))
