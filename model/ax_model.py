# AMMER-XBAR reference model

import copy
from dataclasses import dataclass, field, replace

PHYS = 12
SETS = 256

EVENT_ACCEPT = 1
EVENT_REJECT = 2
EVENT_CLOSE = 3
EVENT_BREAK = 4

RESP_ARB_WON = 1
RESP_ARB_LOST = 2
RESP_REJECT_NO_DESTINATION = 3
RESP_REJECT_BAD_DESTINATION = 4
RESP_REJECT_RATE = 5
RESP_REJECT_PATHWAY_BLOCKED = 6
RESP_BACKOFF_RETRY = 7
RESP_BACKOFF_REVERSE_PATH = 8
RESP_OPEN_ACCEPT = 9
RESP_OPEN_REJECT = 10
RESP_CLOSED = 11
RESP_ABORTED = 12

RATE_1G5 = 0x8
RATE_3G = 0x9
AWT_MAX = 0x7FFF

# A dword presented this many link cycles after a BREAK or REJECT is never delivered
STOP_DISCARD_CYCLES = 3

REG_ID = 0x000
REG_ROUTE_CTRL = 0x010
REG_PPT = 0x014
REG_PORT_MAP = 0x040
REG_ATTACHED = 0x080
REG_ATTACHED_VALID = 0x0E0
REG_TABLE_DATA_LO = 0x100
REG_TABLE_DATA_HI = 0x104
REG_TABLE_CMD = 0x108
ID_VALUE = 0x41580001


@dataclass
class OpenFrame:
    destination: int
    source: int
    rate: int = RATE_3G
    awt: int = 0
    pathway_blocked: int = 0
    tag: int = 0

    def body(self):
        """Return the 28-byte OPEN address frame body."""
        data = bytearray(28)
        data[0] = 0x91
        data[1] = self.rate
        data[2:4] = self.tag.to_bytes(2, "big")
        data[4:12] = self.destination.to_bytes(8, "big")
        data[12:20] = self.source.to_bytes(8, "big")
        data[21] = self.pathway_blocked
        data[22:24] = self.awt.to_bytes(2, "big")
        return bytes(data)


def parse_body(body):
    """Return the fields that the block uses from a frame body."""
    return OpenFrame(destination=int.from_bytes(body[4:12], "big"),
                     source=int.from_bytes(body[12:20], "big"),
                     rate=body[1] & 0xF,
                     awt=int.from_bytes(body[22:24], "big"),
                     pathway_blocked=body[21],
                     tag=int.from_bytes(body[2:4], "big"))


def body_dwords(body):
    """Split a body into the seven rx or tx dwords, byte 0 in bits 31:24."""
    return [int.from_bytes(body[4 * i:4 * i + 4], "big") for i in range(7)]


def forward_body(body, awt):
    """Return the forwarded body: as received, with the current AWT."""
    return body[:22] + awt.to_bytes(2, "big") + body[24:]


def fates_after_stop(cycles):
    """Return what may become of a dword of a pathway presented this many link cycles after its BREAK or REJECT.

    Up to two cycles after, the dword may still cross, because the event and
    the dwords reach the fabric through separate synchronizers.
    """
    if cycles >= STOP_DISCARD_CYCLES:
        return {"discarded"}
    return {"delivered", "discarded"}


@dataclass
class Phy:
    state: str = "idle"
    frame: OpenFrame | None = None
    body: bytes | None = None
    port: int | None = None
    waited_from: float | None = None
    candidate_from: float | None = None
    partner: int | None = None
    accepted: bool = False
    closed: bool = False
    presented: bool = False


@dataclass
class Expander:
    ways: int = 8
    now: float = 0.0
    port_map: list = field(default_factory=lambda: list(range(PHYS)))
    attached: list = field(default_factory=lambda: [0] * PHYS)
    attached_valid: list = field(default_factory=lambda: [False] * PHYS)
    link_ready: list = field(default_factory=lambda: [True] * PHYS)
    link_rate_3g: list = field(default_factory=lambda: [True] * PHYS)
    slow_mode: bool = False
    route_enable: bool = False
    subtractive_enable: bool = False
    subtractive_port: int = 0
    ppt_us: int = 7

    # Count waiting requests as holders of their phys in the blockage search,
    # or requests for each other's phys wait forever with no partial pathway.
    mutual_edges: bool = True

    def __post_init__(self):
        self.table = {}
        self.table_data = 0
        self.phys = [Phy() for _ in range(PHYS)]
        self.responses = [[] for _ in range(PHYS)]
        self.forwarded = [[] for _ in range(PHYS)]
        self.dwords = [[] for _ in range(PHYS)]
        self.broadcasts = [set() for _ in range(PHYS)]

    # Registers

    def write(self, offset, value):
        """Perform an APB write. Return False where the slave answers slverr."""
        if offset == REG_ROUTE_CTRL:
            self.route_enable = bool(value & 1)
            self.subtractive_enable = bool(value & 2)
            self.subtractive_port = (value >> 4) & 0xF
        elif offset == REG_PPT:
            self.ppt_us = value & 0xF
        elif REG_PORT_MAP <= offset < REG_PORT_MAP + 4 * PHYS and offset % 4 == 0:
            self.port_map[(offset - REG_PORT_MAP) // 4] = value & 0xF
        elif REG_ATTACHED <= offset < REG_ATTACHED + 8 * PHYS and offset % 4 == 0:
            phy, high = divmod(offset - REG_ATTACHED, 8)
            shift = 32 if high else 0
            kept = self.attached[phy] & ~(0xFFFFFFFF << shift)
            self.attached[phy] = kept | ((value & 0xFFFFFFFF) << shift)
        elif offset == REG_ATTACHED_VALID:
            self.attached_valid = [bool(value >> n & 1) for n in range(PHYS)]
        elif offset == REG_TABLE_DATA_LO:
            self.table_data = (self.table_data & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
        elif offset == REG_TABLE_DATA_HI:
            self.table_data = (self.table_data & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
        elif offset == REG_TABLE_CMD:
            way = (value >> 8) & 0xF
            if way >= self.ways:
                return False
            self.table[(value & 0xFF, way)] = self.table_data
        else:
            return False
        return True

    def read(self, offset):
        """Perform an APB read. Return None where the slave answers slverr."""
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_ROUTE_CTRL:
            return (int(self.route_enable) | int(self.subtractive_enable) << 1
                    | self.subtractive_port << 4)
        if offset == REG_PPT:
            return self.ppt_us
        if REG_PORT_MAP <= offset < REG_PORT_MAP + 4 * PHYS and offset % 4 == 0:
            return self.port_map[(offset - REG_PORT_MAP) // 4]
        if REG_ATTACHED <= offset < REG_ATTACHED + 8 * PHYS and offset % 4 == 0:
            phy, high = divmod(offset - REG_ATTACHED, 8)
            return self.attached[phy] >> (32 if high else 0) & 0xFFFFFFFF
        if offset == REG_ATTACHED_VALID:
            return sum(1 << n for n in range(PHYS) if self.attached_valid[n])
        if offset in (REG_TABLE_DATA_LO, REG_TABLE_DATA_HI):
            return self.table_data >> (32 if offset == REG_TABLE_DATA_HI else 0) & 0xFFFFFFFF
        return None

    def add_route(self, address, port, way):
        """Store a valid route entry for a SAS address."""
        self.table[(address & 0xFF, way)] = (address >> 8) | 1 << 56 | port << 57

    # Route lookup

    def route_during_writes(self, phy, frame, writes):
        """Return every result that a lookup may give while these APB writes are in progress.

        The lookup sees the registers after some prefix of the writes, none and
        all of them included. Each write lands in one fabric cycle, so a lookup
        never sees half of one.
        """
        trial = copy.deepcopy(self)
        results = {trial.route(phy, frame)}
        for offset, value in writes:
            trial.write(offset, value)
            results.add(trial.route(phy, frame))
        return results

    def route(self, phy, frame):
        """Return (response or None, destination port) in the order of the rules."""
        port, miss = None, False
        for n in range(PHYS):
            if self.attached_valid[n] and self.link_ready[n] and self.attached[n] == frame.destination:
                port = self.port_map[n]
                break
        if port is None and self.route_enable:
            for way in range(self.ways):
                entry = self.table.get((frame.destination & 0xFF, way))
                if entry is None:
                    continue
                if entry >> 56 & 1 and entry & (1 << 56) - 1 == frame.destination >> 8:
                    port = entry >> 57 & 0xF
                    break
        if port is None and self.subtractive_enable:
            port, miss = self.subtractive_port, True

        if port is None or (miss and self.port_map[phy] == self.subtractive_port):
            return RESP_REJECT_NO_DESTINATION, None
        if port == self.port_map[phy]:
            return RESP_REJECT_BAD_DESTINATION, None
        verdict = self.port_verdict(port, frame.rate)
        if verdict is not None:
            return verdict, None
        return None, port

    def port_verdict(self, port, rate):
        """Return the reject for a port with no ready phy or none fast enough, else None."""
        ready = [n for n in range(PHYS) if self.port_map[n] == port and self.link_ready[n]]
        if not ready:
            return RESP_REJECT_NO_DESTINATION
        if rate not in (RATE_1G5, RATE_3G):
            return RESP_REJECT_RATE
        if rate == RATE_3G and not any(self.fast(n) for n in ready):
            return RESP_REJECT_RATE
        return None

    def set_link(self, phy, ready, rate_3g=None):
        """Change link_ready and link_rate of a phy, then judge every waiting request again.

        The block answers only after the port has had no usable phy for 1 to 2
        us. The model answers at once, so give a phy that goes down and comes
        back at a new rate as one change to the state it comes back in.
        """
        self.link_ready[phy] = ready
        if rate_3g is not None:
            self.link_rate_3g[phy] = rate_3g
        self.judge_waiting()

    def set_mode(self, slow):
        """Change between the 3.0 Gbps and 1.5 Gbps modes, with link_rate as it was."""
        self.slow_mode = slow
        self.judge_waiting()

    def fast(self, phy):
        """In 1.5 Gbps mode every phy counts as 1.5 Gbps, whatever link_rate says."""
        return self.link_rate_3g[phy] and not self.slow_mode

    def judge_waiting(self):
        for n in range(PHYS):
            entry = self.phys[n]
            if entry.state != "waiting":
                continue
            verdict = self.port_verdict(entry.port, entry.frame.rate)
            if verdict is not None:
                self.phys[n] = Phy()
                self.responses[n].append(verdict)
        self.settle()

    # Requests and arbitration

    def usable(self, phy, request):
        """A phy that can carry the request, idle or not."""
        return (self.port_map[phy] == self.phys[request].port and self.link_ready[phy]
                and (self.fast(phy) or self.phys[request].frame.rate == RATE_1G5))

    def awt(self, phy):
        entry = self.phys[phy]
        return min(entry.frame.awt + int(self.now - entry.waited_from), AWT_MAX)

    def open(self, phy, frame):
        self.open_together([(phy, frame)])

    def open_together(self, requests):
        """Present OPENs that complete in the same cycle, then arbitrate."""
        for phy, frame in sorted(requests, key=lambda item: item[0]):
            self.take_open(phy, frame)
        self.settle()

    def take_open(self, phy, frame):
        entry = self.phys[phy]
        if not self.link_ready[phy]:
            return
        if entry.state == "destination" and not self.phys[entry.partner].accepted:
            source = self.phys[entry.partner]
            if (frame.awt, frame.source) > (source.frame.awt, source.frame.source):
                reverse = frame.destination == source.frame.source
                self.end(entry.partner, RESP_BACKOFF_REVERSE_PATH if reverse else RESP_BACKOFF_RETRY)
            else:
                self.responses[phy].append(RESP_ARB_LOST)
                return
        if self.phys[phy].state != "idle":
            raise ValueError(f"phy {phy} presented an OPEN while busy")
        verdict, port = self.route(phy, frame)
        if verdict is not None:
            self.responses[phy].append(verdict)
            return
        self.phys[phy] = Phy(state="waiting", frame=replace(frame), body=frame.body(),
                             port=port, waited_from=self.now)

    def settle(self):
        """Grant every request that can be granted, in priority order per port.

        Phys free one at a time here, so no phy becomes idle during an arbitration.
        """
        granted = True
        while granted:
            granted = False
            for port in sorted({self.phys[n].port for n in range(PHYS) if self.phys[n].state == "waiting"}):
                waiting = [n for n in range(PHYS)
                           if self.phys[n].state == "waiting" and self.phys[n].port == port]
                waiting.sort(key=lambda n: (-self.awt(n), -self.phys[n].frame.source, n))
                for source in waiting:
                    idle = [n for n in range(PHYS)
                            if self.usable(n, source) and self.phys[n].state == "idle"]
                    if idle:
                        self.grant(source, idle[0])
                        granted = True
                        break
                if granted:
                    break
        self.update_candidates()

    def grant(self, source, destination):
        entry = self.phys[source]
        awt = self.awt(source)
        entry.frame.awt = awt
        entry.state, entry.partner = "source", destination
        entry.accepted = entry.closed = False
        self.phys[destination] = Phy(state="destination", partner=source)
        self.responses[source].append(RESP_ARB_WON)
        self.forwarded[destination].append(forward_body(entry.body, awt))

    def end(self, source, to_source, to_destination=RESP_CLOSED):
        destination = self.phys[source].partner
        self.responses[source].append(to_source)
        self.responses[destination].append(to_destination)
        self.phys[source] = Phy()
        self.phys[destination] = Phy()

    # Link events and dwords

    def event(self, phy, code):
        entry = self.phys[phy]
        if entry.state not in ("source", "destination") or not self.link_ready[phy]:
            return
        source = phy if entry.state == "source" else entry.partner
        pathway = self.phys[source]
        if code == EVENT_REJECT and entry.presented:
            raise ValueError(f"phy {phy} gave REJECT after presenting a dword")
        if code == EVENT_ACCEPT and entry.state == "destination" and not pathway.accepted:
            self.accept(source)
        elif code == EVENT_REJECT and entry.state == "destination" and not pathway.accepted:
            self.end(source, RESP_OPEN_REJECT)
        elif code == EVENT_CLOSE and pathway.accepted:
            entry.closed = True
            if self.phys[entry.partner].closed:
                self.end(source, RESP_CLOSED)
        elif code == EVENT_BREAK:
            self.end(source, RESP_CLOSED)
        self.settle()

    def accept(self, source):
        self.phys[source].accepted = True
        self.responses[source].append(RESP_OPEN_ACCEPT)

    def dword(self, phy, value):
        """Forward an rx dword to the phy's partner, or drop it outside a pathway."""
        entry = self.phys[phy]
        if entry.state not in ("source", "destination") or not self.link_ready[phy]:
            return

        # Take a destination's first dword as its ACCEPT, with OPEN_ACCEPT ahead of the dword
        if entry.state == "destination":
            entry.presented = True
            if not self.phys[entry.partner].accepted:
                self.accept(entry.partner)
                self.settle()
        self.dwords[entry.partner].append(value)

    def paced(self, phy):
        """A 1.5 Gbps connection on a 3.0 Gbps link sends every other link cycle."""
        entry = self.phys[phy]
        if entry.state not in ("source", "destination"):
            return False
        source = phy if entry.state == "source" else entry.partner
        return self.phys[source].frame.rate == RATE_1G5 and self.fast(phy)

    # Pathway blockage

    def partial(self, phy):
        entry = self.phys[phy]
        return entry.state == "source" and not entry.accepted

    def holds_partial(self, phy):
        entry = self.phys[phy]
        if entry.state == "destination":
            return self.partial(entry.partner)
        return self.partial(phy)

    def is_candidate(self, phy):
        if self.phys[phy].state != "waiting":
            return False
        held = [self.holds_partial(n) or (self.mutual_edges and self.phys[n].state == "waiting")
                for n in range(PHYS) if self.usable(n, phy)]
        return bool(held) and all(held)

    def update_candidates(self):
        for n in range(PHYS):
            entry = self.phys[n]
            if not self.is_candidate(n):
                entry.candidate_from = None
            elif entry.candidate_from is None:
                entry.candidate_from = self.now

    def eligible(self, phy):
        start = self.phys[phy].candidate_from
        return start is not None and self.now - start >= self.ppt_us

    def wait_for_matrix(self):
        matrix = [[False] * PHYS for _ in range(PHYS)]
        for a in range(PHYS):
            if self.eligible(a):
                port = self.phys[a].port
                for b in range(PHYS):
                    if self.partial(b):
                        outbound = self.phys[b].partner
                        matrix[a][b] = port in (self.port_map[b], self.port_map[outbound])
                    elif self.mutual_edges and self.phys[b].state == "waiting" and b != a:
                        matrix[a][b] = self.port_map[b] == port
            elif self.partial(a):
                outbound_port = self.port_map[self.phys[a].partner]
                for b in range(PHYS):
                    matrix[a][b] = (self.phys[b].state == "waiting"
                                    and self.port_map[b] == outbound_port)
        return matrix

    def search(self):
        """Reject one request on a cycle, the one of lowest recovery priority."""
        reach = self.wait_for_matrix()
        for k in range(PHYS):
            for a in range(PHYS):
                if reach[a][k]:
                    for b in range(PHYS):
                        reach[a][b] = reach[a][b] or reach[k][b]
        blocked = [n for n in range(PHYS) if self.eligible(n) and reach[n][n]]
        if not blocked:
            return None
        victim = min(blocked, key=lambda n: (self.phys[n].frame.pathway_blocked,
                                             self.phys[n].frame.source, -n))
        self.phys[victim] = Phy()
        self.responses[victim].append(RESP_REJECT_PATHWAY_BLOCKED)
        self.settle()
        return victim

    def advance(self, microseconds=1):
        """Let time pass one microsecond at a time, searching after each."""
        for _ in range(microseconds):
            self.now += 1
            while self.search() is not None:
                pass

    # Broadcasts and resets

    def broadcast(self, phy, kind):
        if not self.link_ready[phy]:
            return
        for n in range(PHYS):
            if self.link_ready[n] and self.port_map[n] != self.port_map[phy]:
                self.broadcasts[n].add(kind)

    def take_broadcasts(self):
        """Return and clear what each phy sends, one of each type at most."""
        sent = {n: sorted(kinds) for n, kinds in enumerate(self.broadcasts) if kinds}
        self.broadcasts = [set() for _ in range(PHYS)]
        return sent

    def fabric_reset(self):
        """End everything with ABORTED and restore the fabric registers.

        The route table keeps its contents.
        """
        for n in range(PHYS):
            if self.phys[n].state != "idle":
                self.responses[n].append(RESP_ABORTED)
            self.phys[n] = Phy()
        self.port_map = list(range(PHYS))
        self.attached = [0] * PHYS
        self.attached_valid = [False] * PHYS
        self.route_enable = self.subtractive_enable = False
        self.subtractive_port = 0
        self.ppt_us = 7
        self.table_data = 0
        self.broadcasts = [set() for _ in range(PHYS)]

    def link_reset(self):
        """End every request and pathway without a response."""
        self.phys = [Phy() for _ in range(PHYS)]
        self.broadcasts = [set() for _ in range(PHYS)]
