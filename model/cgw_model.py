#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cgw_model.py : transaction-level reference model of the gateway
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Packet codes
# ----------------------------------------------------------------------------

CODES = {
    "READ_HOME":         (2, 0),
    "READ_TO_OWN_HOME":  (2, 1),
    "IO_READ_HOME":      (2, 2),
    "DKILL_HOME":        (2, 3),
    "FLUSH":             (2, 9),
    "CASTOUT":           (5, 0),
    "FLUSH_DATA":        (5, 1),
    "READ_OWNER":        (1, 0),
    "READ_TO_OWN_OWNER": (1, 1),
    "IO_READ_OWNER":     (1, 2),
    "DKILL_SHARER":      (2, 11),
    "DONE":              (13, 0),
    "DATA_ONLY":         (13, 2),
    "RETRY":             (13, 3),
}
NAMES = {code: name for name, code in CODES.items()}

HOME_REQUESTS = {"READ_HOME", "READ_TO_OWN_HOME", "IO_READ_HOME", "DKILL_HOME",
                 "FLUSH", "CASTOUT", "FLUSH_DATA"}
INTERVENTIONS = {"READ_OWNER", "READ_TO_OWN_OWNER", "IO_READ_OWNER", "DKILL_SHARER"}
RESPONSES = {"DONE", "DATA_ONLY", "RETRY"}
WITH_DATA = {"CASTOUT", "FLUSH_DATA", "DATA_ONLY"}
RECALLS = {"READ_OWNER", "READ_TO_OWN_OWNER", "IO_READ_OWNER"}

SETS = 512
WAYS = 4
ZERO = (0, 0, 0, 0)


@dataclass
class Packet:
    kind: str
    src_pe: int
    dst_pe: int
    address: int
    tid: int = 0
    sec_pe: int = 0
    data: tuple = None

    def header(self):
        ftype, ttype = CODES[self.kind]
        return ((ftype << 60) | (ttype << 56) | (self.src_pe << 52) | (self.dst_pe << 48)
                | (self.sec_pe << 44) | ((self.tid & 0xFF) << 36) | (self.address & 0x1FFFFFFF))

    @staticmethod
    def from_header(word, data=None):
        code = ((word >> 60) & 0xF, (word >> 56) & 0xF)
        if code not in NAMES:
            return None
        return Packet(NAMES[code], (word >> 52) & 0xF, (word >> 48) & 0xF, word & 0x1FFFFFFF,
                      (word >> 36) & 0xFF, (word >> 44) & 0xF, data)


@dataclass
class Entry:
    index: int
    generation: int
    kind: str
    line: int
    requester: int
    request: Packet = None
    waiting: set = field(default_factory=set)     # PEs whose answer is due
    recall_owner: int = None
    castout: Packet = None                        # joined CASTOUT or FLUSH with data
    castout_due: bool = False                     # owner answered DONE, its castout is due
    answer: str = None

    @property
    def tid(self):
        return ((self.generation & 7) << 5) | self.index


# ----------------------------------------------------------------------------
# Gateway
# ----------------------------------------------------------------------------

class Gateway:
    """Home and intervention behaviour at transaction level.

    receive() takes one inbound packet and returns the packets sent because of it,
    in the order the block queues them. Local memory and the local caches are
    dictionaries of granule data; ACE-Lite traffic is not modelled.
    """

    def __init__(self, home_pe=0, window_base=0, table_depth=32, intervention_reserve=1):
        self.home_pe = home_pe
        self.window_base = window_base
        self.table_depth = table_depth
        self.intervention_reserve = intervention_reserve
        self.memory = {}
        self.local_caches = {}
        self.directory = [[None] * WAYS for _ in range(SETS)]
        self.entries = {}
        self.generations = [0] * table_depth
        self.counters = dict(requests=0, retry=0, stale=0, parity=0, protocol=0)
        self.status = set()

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def in_window(self, line):
        return ((line >> 22) & 0x7F) == self.window_base

    def lookup(self, line):
        for way, slot in enumerate(self.directory[line % SETS]):
            if slot is not None and slot["line"] == line:
                return way, slot
        return None, None

    def state(self, line):
        _, slot = self.lookup(line)
        if slot is None:
            return "I", set()
        return slot["state"], set(slot["mask"])

    def busy(self, line):
        return any(entry.line == line for entry in self.entries.values())

    def free_entries(self):
        return self.table_depth - len(self.entries)

    def allocate(self, kind, line, requester, request=None):
        index = min(set(range(self.table_depth)) - set(self.entries))
        self.generations[index] = (self.generations[index] + 1) & 7
        entry = Entry(index, self.generations[index], kind, line, requester, request)
        self.entries[index] = entry
        return entry

    def reply(self, kind, target, request, data=None):
        return Packet(kind, self.home_pe, target, request.address, request.tid, 0, data)

    def retry(self, request):
        self.counters["retry"] += 1
        return [self.reply("RETRY", request.src_pe, request)]

    def protocol_error(self):
        self.counters["protocol"] += 1
        self.status.add("protocol")

    # ------------------------------------------------------------------
    # Inbound packets
    # ------------------------------------------------------------------

    def receive(self, packet):
        if packet.kind in RESPONSES:
            return self.take_response(packet)
        if packet.kind in INTERVENTIONS:
            return self.take_intervention(packet)
        return self.take_home_request(packet)

    def take_home_request(self, request):
        line = request.address
        if not self.in_window(line):
            return self.retry(request)

        joined = self.join(request)
        if joined is not None:
            return joined

        needs_entry = request.kind in ("READ_HOME", "READ_TO_OWN_HOME", "DKILL_HOME")
        spare = 1 if needs_entry else 0
        if self.busy(line) or self.free_entries() < 1 + spare + self.intervention_reserve:
            return self.retry(request)

        state, mask = self.state(line)
        way, _ = self.lookup(line)
        if way is None and needs_entry:
            victim_way = self.choose_victim(line)
            if victim_way is None:
                return self.retry(request)

        self.counters["requests"] += 1
        entry = self.allocate(request.kind, line, request.src_pe, request)
        sent = []
        if way is None and needs_entry:
            sent += self.evict(line % SETS, victim_way)
        sent += self.serve(entry, state, mask)
        return sent

    # The owner's CASTOUT or FLUSH with data joins an open recall of that owner
    def join(self, request):
        if request.kind not in ("CASTOUT", "FLUSH_DATA"):
            return None
        for entry in self.entries.values():
            if (entry.line == request.address and entry.recall_owner == request.src_pe
                    and entry.castout is None):
                entry.castout = request
                entry.castout_due = False
                self.memory[request.address] = request.data
                self.counters["requests"] += 1

                # The castout is the owner's answer, so the entry stops waiting for it
                # and any later answer from the owner is stale. An owner may hold the
                # recall back until this castout's DONE.
                entry.waiting.discard(request.src_pe)

                # An IO_READ_HOME recall leaves the owner recorded
                state, mask = self.state(entry.line)
                if state == "M" and mask == {request.src_pe}:
                    self.write_directory(entry.line, "I", set())
                return self.try_finish(entry)
        return None

    def choose_victim(self, line):
        ways = self.directory[line % SETS]
        for way, slot in enumerate(ways):
            if slot is None:
                return way
        for way, slot in enumerate(ways):
            if not self.busy(slot["line"]):
                return way
        return None

    def evict(self, set_index, way):
        slot = self.directory[set_index][way]
        self.directory[set_index][way] = None
        if slot is None:
            return []
        entry = self.allocate("EVICTION", slot["line"], self.home_pe)
        if slot["state"] == "M":
            (owner,) = slot["mask"]
            entry.recall_owner = owner
            entry.waiting = {owner}
            return [self.intervention(entry, "READ_TO_OWN_OWNER", owner)]
        entry.waiting = set(slot["mask"])
        return [self.intervention(entry, "DKILL_SHARER", pe) for pe in sorted(slot["mask"])]

    def intervention(self, entry, kind, target):
        return Packet(kind, self.home_pe, target, entry.line, entry.tid, entry.requester)

    def write_directory(self, line, state, mask):
        way, _ = self.lookup(line)
        ways = self.directory[line % SETS]
        if state == "I":
            if way is not None:
                ways[way] = None
            return
        if way is None:
            way = ways.index(None)
        ways[way] = dict(line=line, state=state, mask=set(mask))

    # ------------------------------------------------------------------
    # Home request table of the interface
    # ------------------------------------------------------------------

    def serve(self, entry, state, mask):
        kind = entry.kind
        requester = entry.requester
        owner = next(iter(mask)) if state == "M" else None
        sharers = mask - {requester}

        # out-of-table cases served as state I, as the interface requires
        if state == "M" and owner == requester and kind not in ("CASTOUT", "FLUSH_DATA"):
            self.protocol_error()
            state, mask, owner, sharers = "I", set(), None, set()
        if kind in ("CASTOUT", "FLUSH_DATA") and not (state == "M" and owner == requester):
            self.protocol_error()
            entry.answer = "DONE"
            return self.try_finish(entry)

        sent = []
        if kind in ("READ_HOME", "IO_READ_HOME"):
            entry.answer = "DATA_ONLY"
            if state == "M":
                recall = "READ_OWNER" if kind == "READ_HOME" else "IO_READ_OWNER"
                sent.append(self.recall(entry, recall, owner))
                if kind == "READ_HOME":
                    self.write_directory(entry.line, "S", {owner, requester})
            elif kind == "READ_HOME":
                self.write_directory(entry.line, "S", mask | {requester})
        elif kind in ("READ_TO_OWN_HOME", "DKILL_HOME"):
            entry.answer = "DATA_ONLY" if kind == "READ_TO_OWN_HOME" else "DONE"
            if state == "M":
                sent.append(self.recall(entry, "READ_TO_OWN_OWNER", owner))
            elif state == "S":
                sent += self.kill(entry, sharers)
            self.write_directory(entry.line, "M", {requester})
        elif kind in ("CASTOUT", "FLUSH_DATA"):
            entry.answer = "DONE"
            self.memory[entry.line] = entry.request.data
            self.write_directory(entry.line, "I", set())
        elif kind == "FLUSH":
            entry.answer = "DONE"
            if state == "M":
                sent.append(self.recall(entry, "READ_TO_OWN_OWNER", owner))
            elif state == "S":
                sent += self.kill(entry, mask)
            self.write_directory(entry.line, "I", set())
        return sent + self.try_finish(entry)

    def recall(self, entry, kind, owner):
        entry.recall_owner = owner
        entry.waiting = {owner}
        return self.intervention(entry, kind, owner)

    def kill(self, entry, targets):
        entry.waiting = set(targets)
        return [self.intervention(entry, "DKILL_SHARER", pe) for pe in sorted(targets)]

    # ------------------------------------------------------------------
    # Answers to the block's interventions
    # ------------------------------------------------------------------

    def take_response(self, response):
        entry = self.entries.get(response.tid & 0x1F)
        if (entry is None or entry.tid != response.tid or response.src_pe not in entry.waiting):
            self.counters["stale"] += 1
            self.status.add("stale")
            return []

        if response.kind == "RETRY":
            kind = self.intervention_kind(entry, response.src_pe)
            return [self.intervention(entry, kind, response.src_pe)]

        entry.waiting.discard(response.src_pe)
        if response.kind == "DATA_ONLY":
            self.memory[entry.line] = response.data
        elif response.src_pe == entry.recall_owner and entry.castout is None:
            # a DONE from the recorded owner means its castout is in flight
            entry.castout_due = True
        return self.try_finish(entry)

    def intervention_kind(self, entry, target):
        if entry.recall_owner != target:
            return "DKILL_SHARER"
        return {"READ_HOME": "READ_OWNER", "IO_READ_HOME": "IO_READ_OWNER"}.get(
            entry.kind, "READ_TO_OWN_OWNER")

    def try_finish(self, entry):
        if entry.waiting or entry.castout_due:
            return []
        del self.entries[entry.index]
        sent = []
        if entry.kind != "EVICTION":
            data = self.memory.get(entry.line, ZERO) if entry.answer == "DATA_ONLY" else None
            sent.append(self.reply(entry.answer, entry.requester, entry.request, data))
        if entry.castout is not None:
            sent.append(self.reply("DONE", entry.castout.src_pe, entry.castout))
        return sent

    # ------------------------------------------------------------------
    # Interventions to the local caches
    # ------------------------------------------------------------------

    def take_intervention(self, request):
        line = request.address
        if self.busy(line) or self.free_entries() < 1:
            return self.retry(request)
        self.counters["requests"] += 1
        if request.kind == "DKILL_SHARER":
            self.local_caches.pop(line, None)
            return [self.reply("DONE", request.src_pe, request)]
        data = self.local_caches.get(line, self.memory.get(line, ZERO))
        if request.kind == "READ_TO_OWN_OWNER":
            self.local_caches.pop(line, None)
        return [self.reply("DATA_ONLY", request.src_pe, request, data)]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    home = 0
    line = 0x40
    gw = Gateway(home_pe=home)

    # read from I, then a second reader
    out = gw.receive(Packet("READ_HOME", 3, home, line, tid=7))
    assert [p.kind for p in out] == ["DATA_ONLY"] and out[0].tid == 7
    gw.receive(Packet("READ_HOME", 4, home, line, tid=1))
    assert gw.state(line) == ("S", {3, 4})

    # read to own kills the other sharer and waits for its DONE
    out = gw.receive(Packet("READ_TO_OWN_HOME", 3, home, line, tid=2))
    assert [(p.kind, p.dst_pe) for p in out] == [("DKILL_SHARER", 4)]
    kill = out[0]
    assert gw.receive(Packet("READ_HOME", 5, home, line))[0].kind == "RETRY"
    out = gw.receive(Packet("DONE", 4, home, line, tid=kill.tid))
    assert [p.kind for p in out] == ["DATA_ONLY"] and gw.state(line) == ("M", {3})

    # recall from the owner writes its data before memory is read
    out = gw.receive(Packet("READ_HOME", 5, home, line, tid=3))
    assert [(p.kind, p.dst_pe) for p in out] == [("READ_OWNER", 3)]
    out = gw.receive(Packet("DATA_ONLY", 3, home, line, tid=out[0].tid, data=(1, 2, 3, 4)))
    assert out[0].kind == "DATA_ONLY" and out[0].data == (1, 2, 3, 4)
    assert gw.state(line) == ("S", {3, 5})

    # a castout crossing a recall answers it, and the owner's late answer is stale
    gw.receive(Packet("READ_TO_OWN_HOME", 6, home, line + 1))
    out = gw.receive(Packet("READ_TO_OWN_HOME", 7, home, line + 1, tid=9))
    recall = out[0]
    assert (recall.kind, recall.dst_pe) == ("READ_TO_OWN_OWNER", 6)
    out = gw.receive(Packet("CASTOUT", 6, home, line + 1, tid=4, data=(9, 9, 9, 9)))
    assert [(p.kind, p.dst_pe, p.tid) for p in out] == [("DATA_ONLY", 7, 9), ("DONE", 6, 4)]
    assert out[0].data == (9, 9, 9, 9) and gw.state(line + 1) == ("M", {7})
    assert gw.receive(Packet("DONE", 6, home, line + 1, tid=recall.tid)) == []
    assert gw.counters["stale"] == 1

    # a recall answered DONE waits for the owner's castout
    out = gw.receive(Packet("READ_HOME", 8, home, line + 1, tid=5))
    recall = out[0]
    assert gw.receive(Packet("DONE", 7, home, line + 1, tid=recall.tid)) == []
    out = gw.receive(Packet("CASTOUT", 7, home, line + 1, tid=6, data=(5, 5, 5, 5)))
    assert [p.kind for p in out] == ["DATA_ONLY", "DONE"] and out[0].data == (5, 5, 5, 5)

    # a stale answer is dropped and counted
    assert gw.receive(Packet("DONE", 7, home, line + 1, tid=recall.tid)) == []
    assert gw.counters["stale"] == 2

    # final state after a joined castout, for each recall row
    rows = [("READ_HOME", "READ_OWNER", ("S", {1, 2})),
            ("READ_TO_OWN_HOME", "READ_TO_OWN_OWNER", ("M", {2})),
            ("DKILL_HOME", "READ_TO_OWN_OWNER", ("M", {2})),
            ("FLUSH", "READ_TO_OWN_OWNER", ("I", set())),
            ("IO_READ_HOME", "IO_READ_OWNER", ("I", set()))]
    for k, (kind, recall_kind, final) in enumerate(rows):
        row_line = 0x300 + k
        gw.receive(Packet("READ_TO_OWN_HOME", 1, home, row_line))
        out = gw.receive(Packet(kind, 2, home, row_line, tid=k))
        assert [(p.kind, p.dst_pe) for p in out] == [(recall_kind, 1)]
        out = gw.receive(Packet("FLUSH_DATA", 1, home, row_line, tid=8, data=(k, 0, 0, 0)))
        assert [p.dst_pe for p in out] == [2, 1] and out[1].kind == "DONE"
        assert gw.state(row_line) == final and not gw.busy(row_line)

    # the next recall after a joined IO_READ_HOME is served from memory
    out = gw.receive(Packet("READ_HOME", 4, home, 0x304, tid=3))
    assert [p.kind for p in out] == ["DATA_ONLY"] and out[0].data == (4, 0, 0, 0)

    # the owner's recall data taken before its castout is the older granule
    gw.receive(Packet("READ_TO_OWN_HOME", 14, home, 0x400))
    recall = gw.receive(Packet("IO_READ_HOME", 4, home, 0x400))[0]
    out = gw.receive(Packet("DATA_ONLY", 14, home, 0x400, tid=recall.tid, data=(1, 1, 1, 1)))
    assert out[0].data == (1, 1, 1, 1) and gw.state(0x400) == ("M", {14})
    gw.receive(Packet("CASTOUT", 14, home, 0x400, data=(2, 2, 2, 2)))
    assert gw.memory[0x400] == (2, 2, 2, 2) and gw.state(0x400) == ("I", set())

    # ... and when the castout arrives first, that data is stale and never written
    gw.receive(Packet("READ_TO_OWN_HOME", 10, home, 0x401))
    recall = gw.receive(Packet("IO_READ_HOME", 4, home, 0x401))[0]
    out = gw.receive(Packet("CASTOUT", 10, home, 0x401, data=(2, 2, 2, 2)))
    assert [p.kind for p in out] == ["DATA_ONLY", "DONE"] and out[0].data == (2, 2, 2, 2)
    assert gw.receive(Packet("DATA_ONLY", 10, home, 0x401, tid=recall.tid, data=(1, 1, 1, 1))) == []
    assert gw.memory[0x401] == (2, 2, 2, 2) and gw.counters["stale"] == 3

    # a fifth line in a full set evicts a way with no open transaction
    for k in range(4):
        gw.receive(Packet("READ_TO_OWN_HOME", 10, home, 0x1000 + k * SETS))
    out = gw.receive(Packet("READ_HOME", 11, home, 0x1000 + 4 * SETS))
    assert [(p.kind, p.dst_pe) for p in out] == [("READ_TO_OWN_OWNER", 10), ("DATA_ONLY", 11)]
    assert gw.busy(0x1000)
    assert gw.receive(Packet("READ_HOME", 12, home, 0x1000))[0].kind == "RETRY"

    # the victim's castout closes its eviction, and the victim ends in I
    eviction = out[0]
    out = gw.receive(Packet("CASTOUT", 10, home, 0x1000, tid=2, data=(3, 3, 3, 3)))
    assert [(p.kind, p.dst_pe) for p in out] == [("DONE", 10)]
    assert not gw.busy(0x1000) and gw.state(0x1000) == ("I", set())
    assert gw.receive(Packet("DONE", 10, home, 0x1000, tid=eviction.tid)) == []

    # an intervention to the local caches
    gw.local_caches[0x2000] = (7, 7, 7, 7)
    out = gw.receive(Packet("READ_TO_OWN_OWNER", 2, home, 0x2000, tid=0x21))
    assert out[0].kind == "DATA_ONLY" and out[0].tid == 0x21 and 0x2000 not in gw.local_caches

    # headers round trip
    for packet in out + [recall]:
        copy = Packet.from_header(packet.header(), packet.data)
        assert copy == packet
    print("cgw_model self-test passed")


if __name__ == "__main__":
    self_test()
