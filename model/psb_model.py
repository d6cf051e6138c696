# ------------------------------------------------------------------------------
# psb_model.py : transaction-level reference model of psb_top
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field
from typing import NamedTuple

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

OKAY   = 0
SLVERR = 2
DECERR = 3

NOP = 0
RD  = 1
WR  = 2
PIM = 3
REF = 4
MRS = 5

PKT_MODE       = 0x01
PKT_TIMING     = 0x02
PKT_FENCE      = 0x03
PKT_DESCRIPTOR = 0x04
PKT_START      = 0x05
PKT_CLEAR      = 0x06

DESC_WR  = 1
DESC_PIM = 2

CHANNELS    = 8
BANKS       = 4
ROWS        = 256
DESCRIPTORS = 8
BEAT_BYTES  = 32
BUILD_ID    = 0x01

BEAT_MASK = (1 << 256) - 1
ADDR_MASK = (1 << 25) - 1

# name, lsb, width, default
TIMING_FIELDS = (
    ("t_ccd",  16,  4,    2),
    ("t_wtr",  24,  5,    8),
    ("t_rtw",  32,  5,    6),
    ("t_pim",  40,  4,    1),
    ("t_refi", 48, 16, 3120),
    ("t_rfc",  64, 10,  280),
)

TIMING_DEFAULTS = {name: default for name, _, _, default in TIMING_FIELDS}

# A set is refused unless its refresh interval holds two t_rfc and both
# refresh leads of 32 cycles.
REFRESH_MARGIN = 64


def timing_allowed(timing):
    return timing["t_refi"] >= 2 * timing["t_rfc"] + REFRESH_MARGIN


def field_of(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# ------------------------------------------------------------------------------
# Outcomes
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Choice:
    values: frozenset
    mask: int = BEAT_MASK

    def accepts(self, observed):
        return any(((observed ^ value) & self.mask) == 0 for value in self.values)


def choice(values, mask=BEAT_MASK):
    values = frozenset(values)
    if len(values) == 1 and mask == BEAT_MASK:
        return next(iter(values))
    return Choice(values, mask)


def matches(expected, observed):
    if isinstance(expected, Choice):
        return expected.accepts(observed)
    return expected == observed


class ReadBeat(NamedTuple):
    rdata: object
    rresp: object
    rlast: bool

    # Data of an error beat is never compared.
    def accepts(self, rdata, rresp, rlast):
        if rlast != self.rlast or not matches(self.rresp, rresp):
            return False
        return rresp != OKAY or matches(self.rdata, rdata)


class Command(NamedTuple):
    opcode: int
    addr: int
    op: int
    wdata: int


class ResetOutcome(NamedTuple):
    reads: list
    lost: bool
    dropped_max: int
    at_risk: list


# ------------------------------------------------------------------------------
# PHY beat
# ------------------------------------------------------------------------------

def phy_beat(data):
    beat = 0
    for lane in range(8):
        word = (data >> (32 * lane)) & 0xFFFFFFFF
        parity = 0
        for byte in range(4):
            parity |= (bin((word >> (8 * byte)) & 0xFF).count("1") & 1) << byte
        beat |= (word | parity << 32) << (36 * lane)
    return beat


def check_beat(beat):
    data = 0
    for lane in range(8):
        data |= ((beat >> (36 * lane)) & 0xFFFFFFFF) << (32 * lane)
    return data, phy_beat(data) == beat


def initial_beat(channel, addr):
    return sum(((channel << 28) | (addr << 3) | word) << (32 * word) for word in range(8))


# ------------------------------------------------------------------------------
# Addresses and packets
# ------------------------------------------------------------------------------

def staging_addr(bank, row):
    return (bank << 13) | (row << 5)


def config_addr(row=0):
    return (1 << 16) | (row << 5)


def hbm_addr(channel, beat):
    return (1 << 39) | ((beat >> 7) << 15) | (channel << 12) | ((beat & 0x7F) << 5)


def pkt_mode(mask, value):
    return PKT_MODE | mask << 8 | value << 16


def pkt_timing(mask, **timing):
    unknown = set(timing) - set(TIMING_DEFAULTS)
    if unknown:
        raise ValueError(f"unknown timing fields {sorted(unknown)}")
    packet = PKT_TIMING | mask << 8
    for name, lsb, width, default in TIMING_FIELDS:
        packet |= (timing.get(name, default) & ((1 << width) - 1)) << lsb
    return packet


def pkt_fence(mask):
    return PKT_FENCE | mask << 8


def pkt_descriptor(index, bank, start_row, length, mask, opcode, pim_op, base, repeat=1):
    if not 1 <= length <= 256 or not 1 <= repeat <= 256:
        raise ValueError("length and repeat must be 1 to 256")
    return (PKT_DESCRIPTOR | index << 8 | bank << 16 | start_row << 24 | (length - 1) << 32
            | mask << 40 | opcode << 48 | pim_op << 56 | (base & ADDR_MASK) << 64
            | (repeat - 1) << 96)


def pkt_start(first, count=1):
    if not 1 <= count <= DESCRIPTORS:
        raise ValueError("count must be 1 to 8")
    return PKT_START | first << 8 | (count - 1) << 16


def pkt_clear(mask):
    return PKT_CLEAR | mask << 8


# ------------------------------------------------------------------------------
# Channel state
# ------------------------------------------------------------------------------

class Entry(NamedTuple):
    command: Command
    epoch: int
    group: object


def apply(value, command, data):
    if command.opcode == PIM and command.op != 0:
        return value ^ data
    return data


@dataclass
class Channel:
    number: int
    base: dict = field(default_factory=dict)
    recent: list = field(default_factory=list)
    log: list = field(default_factory=list)
    settled_at: int = 0
    epoch: int = 0
    timing: dict = field(default_factory=lambda: dict(TIMING_DEFAULTS))
    recovering: bool = False
    sticky_error: bool = False
    drops: tuple = (0, 0)
    parity_errors: int = 0
    faults: int = 0
    open_reads: list = field(default_factory=list)

    def values(self, addr):
        return self.base.get(addr, frozenset({initial_beat(self.number, addr)}))

    def read_outcomes(self, addr):
        current = self.values(addr)
        outcomes = set(current)
        for command, data, fenced in self.recent:
            if command.addr != addr:
                continue
            current = {apply(value, command, data) for value in current}
            if fenced:
                outcomes = set(current)
            else:
                outcomes |= current
        return outcomes

    def settle(self):
        for command, data, _ in self.recent:
            self.base[command.addr] = frozenset(apply(v, command, data) for v in self.values(command.addr))
        self.recent = []
        self.settled_at = len(self.log)
        self.open_reads = []
        self.recovering = False

    # Issued commands form a prefix of the recent list, so every prefix is kept.
    def collapse(self, group, reads_at_risk):
        prefix = {}
        for command, data, _ in self.recent:
            current = prefix.get(command.addr, self.values(command.addr))
            prefix[command.addr] = frozenset(apply(v, command, data) for v in current)
            self.base[command.addr] = self.values(command.addr) | prefix[command.addr]
        at_risk = []
        for index in range(self.settled_at, len(self.log)):
            entry = self.log[index]
            if entry.group is None and (entry.command.opcode != RD or reads_at_risk):
                self.log[index] = entry._replace(group=group)
                at_risk.append(entry.command)
        self.recent = []
        self.epoch += 1
        return at_risk

    def issue(self, opcode, addr=0, op=0, data=0, wdata=0):
        command = Command(opcode, addr, op, wdata)
        self.log.append(Entry(command, self.epoch, None))
        if opcode in (WR, PIM):
            self.recent.append((command, data, False))

    def barrier(self):
        self.recent = [(command, data, True) for command, data, _ in self.recent]
        self.epoch += 1


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class PsbModel:

    def __init__(self, cmdq_depth=24):
        if not 12 <= cmdq_depth <= 24:
            raise ValueError("cmdq_depth must be 12 to 24")
        self.cmdq_depth = cmdq_depth
        self.channels = [Channel(number) for number in range(CHANNELS)]
        self.staging = {}
        self.staging_open = []
        self.descriptors = [None] * DESCRIPTORS
        self.open_reads = []
        self.quiet = True
        self.reset_count = 0

    # --------------------------------------------------------------------------
    # NoC write
    # --------------------------------------------------------------------------

    def noc_write(self, addr, beats, strb=None, awid=0, awsize=5, awburst=1):
        strb = strb if strb is not None else [0xFFFFFFFF] * len(beats)
        if len(strb) != len(beats) or not 1 <= len(beats) <= 256:
            raise ValueError("one strobe word per beat, 1 to 256 beats")
        check_4k(addr, len(beats))
        window = decode(addr)
        format_ok = awsize == 5 and awburst == 1

        if window in ("hbm", "other"):
            return DECERR if format_ok else Choice(frozenset({SLVERR, DECERR}), 3)
        if not format_ok:
            return SLVERR

        if window == "staging":
            for index, (data, strobes) in enumerate(zip(beats, strb)):
                self.write_staging(addr + index * BEAT_BYTES, data, strobes)
            return OKAY

        if any(strobes != 0xFFFFFFFF for strobes in strb):
            raise ValueError("configuration packets are written as whole beats")
        bresp = OKAY
        for packet in beats:
            if not self.packet(packet):
                bresp = SLVERR
        return bresp

    def write_staging(self, addr, data, strobes):
        key = ((addr >> 13) & 3, (addr >> 5) & 0xFF)
        mask = 0
        for part in range(4):
            if (strobes >> (8 * part)) & 0xFF:
                mask |= ((1 << 64) - 1) << (64 * part)
        old = self.staging.get(key, frozenset({None}))
        new = frozenset(data & mask | (value or 0) & ~mask for value in old)
        if mask != BEAT_MASK and None in old:
            new = frozenset({None})
        self.staging_open.append((key, old))
        self.staging[key] = new

    # --------------------------------------------------------------------------
    # Configuration packets
    # --------------------------------------------------------------------------

    def packet(self, packet):
        opcode = field_of(packet, 0, 8)
        mask = field_of(packet, 8, 8)
        targets = [ch for ch in self.channels if mask >> ch.number & 1]

        if opcode == PKT_MODE:
            for ch in targets:
                ch.log.append(Entry(Command(MRS, 0, field_of(packet, 16, 8), 0), ch.epoch, None))
                ch.barrier()
        elif opcode == PKT_TIMING:
            timing = {name: field_of(packet, lsb, width) for name, lsb, width, _ in TIMING_FIELDS}
            if not timing_allowed(timing):
                return False
            for ch in targets:
                ch.timing = dict(timing)
        elif opcode == PKT_FENCE:
            for ch in targets:
                ch.barrier()
        elif opcode == PKT_DESCRIPTOR:
            self.descriptors[field_of(packet, 8, 3)] = packet
        elif opcode == PKT_START:
            first = field_of(packet, 8, 3)
            count = field_of(packet, 16, 3) + 1
            self.start([(first + k) % DESCRIPTORS for k in range(count)])
        elif opcode == PKT_CLEAR:
            for ch in targets:
                ch.sticky_error = False
                ch.drops = (0, 0)
                ch.parity_errors = 0
        else:
            return False
        return True

    # Staging data is taken when the chain is accepted, because a later
    # staging write to a named bank waits for the chain's last read.
    def start(self, chain):
        for index in chain:
            packet = self.descriptors[index]
            if packet is None:
                raise ValueError(f"descriptor {index} started before it was written")
            opcode = field_of(packet, 48, 4)
            if opcode not in (DESC_WR, DESC_PIM):
                raise ValueError(f"descriptor {index} has opcode {opcode}")
            bank = field_of(packet, 16, 2)
            start_row = field_of(packet, 24, 8)
            length = field_of(packet, 32, 8) + 1
            mask = field_of(packet, 40, 8)
            pim_op = field_of(packet, 56, 8) if opcode == DESC_PIM else 0
            base = field_of(packet, 64, 25)
            repeat = field_of(packet, 96, 8) + 1

            beats = []
            for i in range(length):
                row = (start_row + i) % ROWS
                values = self.staging.get((bank, row), frozenset({None}))
                if len(values) != 1 or None in values:
                    raise ValueError(f"bank {bank} row {row} is not known when replayed")
                beats.append(next(iter(values)))

            wdata = [phy_beat(data) for data in beats]
            for ch in self.channels:
                if not mask >> ch.number & 1:
                    continue
                for p in range(repeat):
                    for i, data in enumerate(beats):
                        addr = (base + p * length + i) & ADDR_MASK
                        ch.issue(WR if opcode == DESC_WR else PIM, addr, pim_op, data, wdata[i])
        self.quiet = False

    # --------------------------------------------------------------------------
    # NoC read
    # --------------------------------------------------------------------------

    def noc_read(self, addr, arlen, arid=0, arsize=5, arburst=1):
        if not 0 <= arlen <= 255:
            raise ValueError("arlen must be 0 to 255")
        count = arlen + 1
        check_4k(addr, count)
        window = decode(addr)
        format_ok = arsize == 5 and arburst == 1

        if window == "other":
            rresp = DECERR if format_ok else Choice(frozenset({SLVERR, DECERR}), 3)
            return self.error_beats(count, rresp)
        if not format_ok:
            return self.error_beats(count, SLVERR)

        beats = []
        for index in range(count):
            beat_addr = addr + index * BEAT_BYTES
            if window == "staging":
                key = ((beat_addr >> 13) & 3, (beat_addr >> 5) & 0xFF)
                values = self.staging.get(key, frozenset({None}))
                rdata = Choice(frozenset({0}), 0) if None in values else choice(values)
                beats.append(ReadBeat(rdata, OKAY, index == count - 1))
            elif window == "config":
                beats.append(ReadBeat(self.status(field_of(beat_addr, 5, 8)), OKAY, index == count - 1))
            else:
                beats.append(self.hbm_read(beat_addr, index == count - 1))

        self.open_reads.append(beats)
        if window == "hbm":
            self.channels[field_of(addr, 12, 3)].open_reads.append(beats)
        return beats

    def hbm_read(self, addr, last):
        ch = self.channels[field_of(addr, 12, 3)]
        beat = field_of(addr, 15, 18) << 7 | field_of(addr, 5, 7)
        if ch.recovering:
            return ReadBeat(0, SLVERR, last)

        ch.issue(RD, beat)
        if ch.faults:
            ch.faults -= 1
            ch.parity_errors += 1
            return ReadBeat(0, SLVERR, last)
        return ReadBeat(choice(ch.read_outcomes(beat)), OKAY, last)

    def error_beats(self, count, rresp):
        return [ReadBeat(0, rresp, index == count - 1) for index in range(count)]

    # --------------------------------------------------------------------------
    # Status registers
    # --------------------------------------------------------------------------

    # Ready and refresh-due bits are never compared, because a refresh can
    # fall due between any two reads. Busy and FIFO level count only when quiet.
    def status(self, row):
        if row == 0:
            value = 0
            care = BEAT_MASK & ~0xFF & ~(0xFF << 24)
            for ch in self.channels:
                value |= ch.sticky_error << (8 + ch.number)
                if ch.recovering:
                    care &= ~(1 << (16 + ch.number))
            if not self.quiet:
                care &= ~(1 << 32)
            return choice({value}, care)

        if 1 <= row <= CHANNELS:
            ch = self.channels[row - 1]
            low, high = ch.drops
            care = BEAT_MASK if self.quiet else BEAT_MASK & ~(7 << 32)
            values = {(drops & 0xFFFF) | (ch.parity_errors & 0xFFFF) << 16 for drops in range(low, high + 1)}
            return choice(values, care)

        if row == 9:
            return self.cmdq_depth | BUILD_ID << 8
        return 0

    # --------------------------------------------------------------------------
    # Events from the testbench
    # --------------------------------------------------------------------------

    def settle(self):
        for ch in self.channels:
            ch.settle()
        self.staging_open = []
        self.open_reads = []
        self.quiet = True

    def channel_ready(self, channel):
        self.channels[channel].recovering = False

    def phy_fault(self, channel, beats=1):
        self.channels[channel].faults += beats

    def stream_error(self, channel):
        ch = self.channels[channel]
        ch.sticky_error = True
        self.reset_count += 1
        return ch.collapse(("error", self.reset_count), reads_at_risk=False)

    def reset_channel(self, channel, domain):
        if domain == "core":
            return self.reset_core()
        if domain not in ("dfi", "rd"):
            raise ValueError(f"unknown domain {domain}")

        ch = self.channels[channel]
        self.reset_count += 1
        dropped_max = len(ch.recent)
        at_risk = ch.collapse((domain, self.reset_count), reads_at_risk=True)
        ch.drops = (ch.drops[0], ch.drops[1] + dropped_max)
        ch.recovering = True

        reads = []
        for beats in ch.open_reads:
            either = Choice(frozenset({OKAY, SLVERR}), 3)
            reads.append([beat._replace(rresp=either) if beat.rresp == OKAY else beat for beat in beats])
        ch.open_reads = []
        return ResetOutcome(reads, False, dropped_max, at_risk)

    def reset_core(self):
        self.reset_count += 1
        at_risk = []
        for ch in self.channels:
            at_risk += ch.collapse(("core", self.reset_count), reads_at_risk=True)
            ch.timing = dict(TIMING_DEFAULTS)
            ch.recovering = True
            ch.sticky_error = False
            ch.drops = (0, 0)
            ch.parity_errors = 0
            ch.open_reads = []

        for key, old in reversed(self.staging_open):
            self.staging[key] = self.staging[key] | old
        self.staging_open = []
        self.descriptors = [None] * DESCRIPTORS

        reads = self.open_reads
        self.open_reads = []
        return ResetOutcome(reads, True, 0, at_risk)

    # --------------------------------------------------------------------------
    # Expected results
    # --------------------------------------------------------------------------

    def phy_commands(self, channel):
        return [entry.command for entry in self.channels[channel].log]

    def hbm_memory(self, channel):
        ch = self.channels[channel]
        memory = {addr: values for addr, values in ch.base.items()}
        for command, data, _ in ch.recent:
            current = memory.get(command.addr, ch.values(command.addr))
            memory[command.addr] = frozenset(apply(v, command, data) for v in current)
        return {addr: choice(values) for addr, values in memory.items()}

    def timing(self, channel):
        return dict(self.channels[channel].timing)

    # Reads may pass older WR and PIM commands of their own epoch only, and
    # commands cut by a reset or stream error may stop at any point.
    def check_commands(self, channel, observed):
        expected = self.channels[channel].log
        seen = [(position, Command(*command)) for position, command in enumerate(observed)
                if command[0] not in (NOP, REF)]
        placed = {}
        errors = []

        for reads in (False, True):
            wanted = [(index, entry) for index, entry in enumerate(expected) if (entry.command.opcode == RD) == reads]
            got = [(position, command) for position, command in seen if (command.opcode == RD) == reads]
            error = match(wanted, got, placed)
            if error:
                errors.append(error)
        if errors:
            return errors

        latest_older_epoch = {}
        latest = -1
        epoch = None
        for index, entry in enumerate(expected):
            if entry.epoch != epoch:
                epoch = entry.epoch
                latest_older_epoch[epoch] = latest
            if entry.command.opcode != RD and index in placed:
                latest = max(latest, placed[index])

        earliest_younger = [len(observed)] * (len(expected) + 1)
        for index in range(len(expected) - 1, -1, -1):
            earliest_younger[index] = earliest_younger[index + 1]
            if expected[index].command.opcode != RD and index in placed:
                earliest_younger[index] = min(earliest_younger[index], placed[index])

        for index, entry in enumerate(expected):
            if entry.command.opcode != RD or index not in placed:
                continue
            if placed[index] < latest_older_epoch[entry.epoch]:
                errors.append(f"read {entry.command} passed a barrier")
            if placed[index] > earliest_younger[index + 1]:
                errors.append(f"read {entry.command} issued after a younger command")
        return errors


# ------------------------------------------------------------------------------
# Command matching
# ------------------------------------------------------------------------------

# Commands cut by one reset stop at a single point, so an at-risk group is
# matched as a block of which any prefix may be present.
def match(wanted, got, placed):
    states = {0: None}
    history = []
    start = 0
    while start < len(wanted):
        group = wanted[start][1].group
        end = start + 1
        while group is not None and end < len(wanted) and wanted[end][1].group == group:
            end += 1
        block = wanted[start:end]

        following = {}
        for k in states:
            if group is not None:
                following.setdefault(k, (k, 0))
            for j, (_, entry) in enumerate(block):
                if k + j >= len(got) or got[k + j][1] != entry.command:
                    break
                if group is not None or j == len(block) - 1:
                    following.setdefault(k + j + 1, (k, j + 1))
        if not following:
            k = max(states)
            where = got[k][0] if k < len(got) else "end"
            return f"expected {block[0][1].command} at observed position {where}"
        history.append((block, following))
        states = following
        start = end

    if len(got) not in states:
        k = max(states)
        return f"unexpected {got[k][1]} at observed position {got[k][0]}"

    k = len(got)
    for block, following in reversed(history):
        k, count = following[k]
        for j in range(count):
            placed[block[j][0]] = got[k + j][0]
    return None


# ------------------------------------------------------------------------------
# Address decode
# ------------------------------------------------------------------------------

def decode(addr):
    if addr >> 15 == 0:
        return "staging"
    if addr >> 16 == 1:
        return "config"
    if addr >> 39 & 1:
        return "hbm"
    return "other"


def check_4k(addr, count):
    if (addr & 0xFFF) + count * BEAT_BYTES > 0x1000:
        raise ValueError("a burst must not cross a 4 KB boundary")
