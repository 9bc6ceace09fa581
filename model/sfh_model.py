"""Transaction-level reference model of the Sainfoin-HD dispatcher.

We run each link's words through its stamp checker, binning, lookup and
replicator, merge the links' copies and watermarks in stamp order, and run the
eight reorder buffers on the result. There are no cycles. The merge takes,
among the links that still have flits, the one whose next flit has the oldest
stamp, so the window decisions (LATE, EARLY, CLOSED) are the ones that follow
from stamp order alone. FIFO overflow and its lost flag, link resets and
network contention are not modelled. The array link is modelled on its own,
for one output and one clk_div4 edge at a time, from the drain's slots to the
array's credits (CreditLink and ArraySide at the end), and run() does not
feed it.

A stamp drains as soon as it closes, so D is never closed when a copy
arrives. For the next lap of the reorder buffer this means that a copy of
D + 8 meets an open D and is dropped as early, as in the hardware, and that a
copy of the old D + 8 arriving after D has closed is accepted as the new D + 7,
under the same 16-copy limit as the lap. The lap's early drop, for a copy that
arrives before the drain has read the entry it would take, depends on the
drain's timing and is not modelled. Such a copy is always accepted here, so
with the links about seven stamps apart the model can count fewer early drops
and flag fewer stamps incomplete than the hardware.
"""

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

LINKS = 8
OUTPUTS = 8
STAMPS = 4096
HALF = 2048
WINDOW = 8
SLOT_SIZE = 16
STALL_DISTANCE = 2040
CREDIT_WIDTH = 8
PACKER_QUEUE = 4

KIND_HIT = 0b01
KIND_EOE = 0b10

LINK_COUNTERS = ("HITS", "EOE", "MALFORMED", "STAMP_ERRORS", "NO_ROUTE", "DISCARDED")
OUTPUT_COUNTERS = ("COPIES", "LATE", "EARLY", "CLOSED", "FULL", "STAMPS", "INCOMPLETE")


# stamp arithmetic

def wrap(stamp):
    return stamp % STAMPS


def newer(a, b):
    return 1 <= (a - b) % STAMPS <= HALF - 1


def at_or_past(a, b):
    return a == b or newer(a, b)


def newest(a, b):
    return a if newer(a, b) else b


def oldest(a, b):
    return b if newer(a, b) else a


# word and table builders

def hit(stamp, u, v=0, layer=0):
    return (KIND_HIT << 62) | (wrap(stamp) << 50) | ((layer & 0xF) << 46) | ((u & 0xFFFF) << 30) | ((v & 0xFFFF) << 14)


def eoe(stamp):
    return (KIND_EOE << 62) | (wrap(stamp) << 50)


def malformed(stamp, kind=0b00):
    return (kind << 62) | (wrap(stamp) << 50)


def route(outputs, cells):
    return (outputs & 0xFF) | ((cells & 0xFFFF) << 8)


def entry(route_a, route_b=0):
    return (route_a & 0xFFFFFFFF) | ((route_b & 0xFFFFFFFF) << 32)


def bin_register(offset, shift):
    return (offset & 0xFFFF) | ((shift & 0xF) << 16)


def eoe_slot(stamp, count, incomplete):
    return (wrap(stamp) << 52) | (int(incomplete) << 51) | (count << 46)


# per-link pipeline

def lookup_address(u, bin_reg):
    offset = bin_reg & 0xFFFF
    shift = (bin_reg >> 16) & 0xF
    return min(((u - offset) & 0xFFFF) >> shift, 255)


def make_copies(word, table_entry):
    stamp = (word >> 50) & 0xFFF
    layer = (word >> 46) & 0xF
    u = (word >> 30) & 0xFFFF
    v = (word >> 14) & 0xFFFF
    copies = []
    for route_bits in (table_entry & 0xFFFFFFFF, table_entry >> 32):
        outputs = route_bits & 0xFF
        if outputs:
            cells = (route_bits >> 8) & 0xFFFF
            data = (stamp << 52) | (layer << 48) | (u << 32) | (v << 16) | cells
            copies.append((data, outputs))
    return copies


@dataclass
class Flit:
    is_mark: bool
    stamp: int
    data: int = 0
    outputs: int = 0
    horizon: int | None = None


class StampChecker:
    def __init__(self, start_stamp):
        self.last = wrap(start_stamp - 1)
        self.joined = False
        self.clean = False
        self.doubt = False
        self.horizon = None
        self.counters = dict.fromkeys(LINK_COUNTERS, 0)

    def raise_horizon(self, stamp):
        if self.horizon is None:
            self.horizon = stamp
        else:
            self.horizon = newest(self.horizon, stamp)

    def word(self, word, table, bin_reg):
        kind = word >> 62
        stamp = (word >> 50) & 0xFFF
        well_formed = kind in (KIND_HIT, KIND_EOE)

        if not self.joined:
            if not (well_formed and newer(stamp, self.last)):
                self.counters["DISCARDED"] += 1
                self.clean = kind == KIND_EOE and stamp == self.last
                return []
            self.joined = True
            if not self.clean:
                self.raise_horizon(stamp)

        if not well_formed:
            self.counters["MALFORMED"] += 1
            self.raise_horizon(wrap(self.last + 1))
            # The malformed word may belong to any stamp up to the next
            # end-of-event word, which therefore raises the horizon too.
            self.doubt = True
            return []

        if not newer(stamp, self.last):
            self.counters["STAMP_ERRORS"] += 1
            self.raise_horizon(stamp)
            return []

        if kind == KIND_HIT:
            self.counters["HITS"] += 1
            copies = make_copies(word, table[lookup_address((word >> 30) & 0xFFFF, bin_reg)])
            if not copies:
                self.counters["NO_ROUTE"] += 1
            return [Flit(False, stamp, data, outputs) for data, outputs in copies]

        self.counters["EOE"] += 1
        if self.doubt:
            self.raise_horizon(stamp)
            self.doubt = False
        self.last = stamp
        mark = Flit(True, stamp, horizon=self.horizon)
        if self.horizon is not None and at_or_past(stamp, self.horizon):
            self.horizon = None
        return [mark]


# reorder buffer

@dataclass
class DrainedStamp:
    stamp: int
    copies: list
    count: int
    incomplete: bool

    @property
    def eoe_slot(self):
        return eoe_slot(self.stamp, self.count, self.incomplete)


@dataclass
class ReorderBuffer:
    d: int
    w: int
    newest_copy: int
    horizon: int | None = None
    stalled: bool = False
    slots: dict = field(default_factory=dict)
    drained: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: dict.fromkeys(OUTPUT_COUNTERS, 0))

    def raise_horizon(self, stamp):
        self.horizon = stamp if self.horizon is None else newest(self.horizon, stamp)

    def copy(self, stamp, data):
        if newer(stamp, self.newest_copy):
            self.newest_copy = stamp
        if not self.stalled and newer(self.newest_copy, self.d) and (self.newest_copy - self.d) % STAMPS >= STALL_DISTANCE:
            self.stalled = True
            self.slots.clear()

        if self.stalled:
            self.counters["EARLY"] += 1
        elif newer(self.d, stamp):
            self.counters["LATE"] += 1
        # D is open here, so a copy of D + 8 has no lap to go into
        elif newer(stamp, wrap(self.d + WINDOW - 1)):
            self.counters["EARLY"] += 1
            self.raise_horizon(stamp)
        elif not newer(stamp, self.w):
            self.counters["CLOSED"] += 1
        elif len(self.slots.get(stamp, [])) == SLOT_SIZE:
            self.counters["FULL"] += 1
            self.raise_horizon(stamp)
        else:
            self.slots.setdefault(stamp, []).append(data)
            self.counters["COPIES"] += 1

    def mark(self, w, horizon):
        self.w = w
        if horizon is not None:
            self.raise_horizon(horizon)
        while not self.stalled and at_or_past(self.w, self.d):
            self.drain()

    def drain(self):
        copies = self.slots.pop(self.d, [])
        incomplete = self.horizon is not None and at_or_past(self.horizon, self.d)
        self.drained.append(DrainedStamp(self.d, sorted(copies), len(copies), incomplete))
        self.counters["STAMPS"] += 1
        self.counters["INCOMPLETE"] += int(incomplete)
        self.d = wrap(self.d + 1)
        if self.horizon is not None and newer(self.d, self.horizon):
            self.horizon = None
        if newer(wrap(self.d - 1), self.newest_copy):
            self.newest_copy = wrap(self.d - 1)


# network, reduced to what reaches the outputs without timing

class Network:
    """Each output sees the oldest watermark of the enabled links and the
    horizons the links sent, forwarded with every watermark that moves it
    until one at or past them has gone out."""

    def __init__(self, start_stamp, enabled):
        self.marks = {link: wrap(start_stamp - 1) for link in enabled}
        self.sent = wrap(start_stamp - 1)
        self.horizons = {}

    def mark(self, link, w, horizon):
        self.marks[link] = w
        if horizon is not None:
            held = self.horizons.get(link)
            self.horizons[link] = horizon if held is None else newest(held, horizon)

        w_net = None
        for value in self.marks.values():
            w_net = value if w_net is None else oldest(w_net, value)
        if w_net is None or not newer(w_net, self.sent):
            return None
        self.sent = w_net

        carried = None
        for value in self.horizons.values():
            carried = value if carried is None else newest(carried, value)
        self.horizons = {link: h for link, h in self.horizons.items() if not at_or_past(w_net, h)}
        return w_net, carried


def unwrap(stamp, previous):
    step = (stamp - previous) % STAMPS
    return previous + step if step < HALF else previous + step - STAMPS


@dataclass
class Result:
    outputs: list
    links: list
    stalled: list


def run(words, tables=None, link_enable=0xFF, start_stamp=0, bins=None):
    """words: eight lists of 64-bit link words, as the stamp checkers take
    them after RUN is set. tables: eight lists of 256 lookup entries (missing
    entries are 0). bins: eight BIN register values."""
    tables = tables or [[] for _ in range(LINKS)]
    bins = bins or [0] * LINKS
    start_stamp = wrap(start_stamp)
    enabled = [link for link in range(LINKS) if (link_enable >> link) & 1]

    checkers = [StampChecker(start_stamp) for _ in range(LINKS)]
    streams = []
    for link in range(LINKS):
        table = list(tables[link]) + [0] * (256 - len(tables[link]))
        flits = []
        for word in words[link] if link < len(words) else []:
            if link in enabled:
                flits.extend(checkers[link].word(word, table, bins[link]))
            else:
                checkers[link].counters["DISCARDED"] += 1
        streams.append(flits)

    outputs = [ReorderBuffer(start_stamp, wrap(start_stamp - 1), wrap(start_stamp - 1)) for _ in range(OUTPUTS)]
    network = Network(start_stamp, enabled)

    # stamp-order merge: copies before watermarks of the same stamp, then link order
    position = [0] * LINKS
    reach = [start_stamp - 1] * LINKS
    while True:
        best = None
        for link in enabled:
            if position[link] == len(streams[link]):
                continue
            flit = streams[link][position[link]]
            key = (unwrap(flit.stamp, reach[link]), flit.is_mark, link)
            if best is None or key < best[0]:
                best = (key, link, flit)
        if best is None:
            break
        (stamp_unwrapped, _, _), link, flit = best
        position[link] += 1
        reach[link] = max(reach[link], stamp_unwrapped)

        if flit.is_mark:
            moved = network.mark(link, flit.stamp, flit.horizon)
            if moved is not None:
                for rob in outputs:
                    rob.mark(*moved)
        else:
            for output in range(OUTPUTS):
                if (flit.outputs >> output) & 1:
                    outputs[output].copy(flit.stamp, flit.data)

    return Result(
        outputs=[{"stamps": rob.drained, "counters": rob.counters} for rob in outputs],
        links=[checker.counters for checker in checkers],
        stalled=[rob.stalled for rob in outputs],
    )


# array link of one output, one clk_div4 edge per step

@dataclass
class CreditLink:
    """The packer of one output: its slot queue, the credit counter and the
    beat decision. wrap=True gives the counter of release 1.1, which wraps
    from 255 to 0 instead of holding."""
    wrap: bool = False
    credit: int = 0
    backlog: deque = field(default_factory=deque)
    queue: deque = field(default_factory=deque)
    beats: list = field(default_factory=list)
    dropped: int = 0

    def edge(self, credit_in):
        top = (1 << CREDIT_WIDTH) - 1

        # beat, from the counter and the queue before the edge
        beat = None
        if self.credit != 0 and self.queue:
            beat = [self.queue.popleft()]
            if self.queue:
                beat.append(self.queue.popleft())
            self.beats.append(beat)

        # A credit at 255 on an edge without a beat is dropped, so an array
        # that returns more than it owes cannot take the counter back to 0.
        taken = credit_in
        if credit_in and self.credit == top and beat is None and not self.wrap:
            taken = False
            self.dropped += 1
        self.credit = (self.credit + int(taken) - int(beat is not None)) & top

        # the drain, at most one slot per clk_div2 cycle
        for _ in range(2):
            if self.backlog and len(self.queue) < PACKER_QUEUE:
                self.queue.append(self.backlog.popleft())
        return beat


@dataclass
class ArraySide:
    """The array's end of one output's link. Once it sees arr_ready it returns
    one credit per free entry, at most one per edge, and it frees an entry
    hold edges after the beat in it arrived. With hold=None it keeps every
    beat and returns no credit after the first ones. flood() adds credits it
    does not owe, which go out on consecutive edges ahead of the owed ones."""
    entries: int = 8
    hold: int | None = 4
    owed: int = 0
    surplus: int = 0
    held: int = 0
    most_held: int = 0
    busy: deque = field(default_factory=deque)

    def ready(self):
        self.owed = self.entries

    def flood(self, count):
        self.surplus += count

    def credit(self):
        if self.surplus:
            self.surplus -= 1
            return True
        if self.owed:
            self.owed -= 1
            return True
        return False

    def edge(self, beat, now):
        while self.busy and self.busy[0] <= now:
            self.busy.popleft()
            self.held -= 1
            self.owed += 1
        if beat is not None:
            self.held += 1
            self.most_held = max(self.most_held, self.held)
            if self.hold is not None:
                self.busy.append(now + self.hold)


class LinkStep(NamedTuple):
    credit_in: bool
    beat: list | None
    credit: int


def run_link(link, array, edges, offer=None, start=0):
    """Run clk_div4 edges start to start + edges - 1. offer(edge) gives the
    slots that the drain has ready before that edge. Returns one LinkStep per
    edge, with the counter after the edge."""
    steps = []
    for now in range(start, start + edges):
        if offer is not None:
            link.backlog.extend(offer(now))
        credit_in = array.credit()
        beat = link.edge(credit_in)
        array.edge(beat, now)
        steps.append(LinkStep(credit_in, beat, link.credit))
    return steps
