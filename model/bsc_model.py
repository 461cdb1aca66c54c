"""Ponoka-BSC reference model."""

from dataclasses import dataclass, field, replace

MASK16 = 0xFFFF

# register addresses
ID, CTRL, STATUS, ACQ_CFG, GAIN = 0x00, 0x04, 0x08, 0x0C, 0x10
FRAME, SKIPPED, PASSES = 0x14, 0x18, 0x1C
ATT0, ATT1, ATT2, SEG, COMMIT = 0x20, 0x24, 0x28, 0x2C, 0x30
EPOCH_A, EPOCH_B = 0x40, 0x44
ELEM_BASE = 0x4000
BEAM_BASE = 0x6000

ID_VALUE = 0x42534301
ACQ_CFG_RESET = 0x80020001
ACQ_CFG_MASK = 0xFF077FFF

PARKED, SEARCH, HOLD = 0, 1, 2

CTRL_ENABLE, CTRL_ARM, CTRL_CLEAR = 1, 2, 4

# engine run length in clk cycles
RUN_CYCLES = 47


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def elem_addr(quad, entry, half):
    return ELEM_BASE + quad * 0x800 + entry * 8 + half * 4


def beam_addr(beam, entry, half):
    return BEAM_BASE + beam * 0x800 + entry * 8 + half * 4


# tile arithmetic

def weight(x, y, cal, taper, enable, u, v, gain, serving, tag):
    s = (x * u + y * v + cal * (1 << 17)) % (1 << 25)
    phase = ((s + (1 << 18)) >> 19) % 64
    atten = min(31, (taper * gain + (1 << 9)) >> 10)
    return phase | atten << 6 | (enable & 1) << 11 | (serving & 1) << 12 | (tag & 7) << 13


def lane_word(record, epoch):
    x = signed16(record)
    y = signed16(record >> 16)
    cal_a = (record >> 32) & 0xFF
    cal_b = (record >> 40) & 0xFF
    taper = (record >> 48) & 0xFF
    en_a = (record >> 56) & 1
    en_b = (record >> 57) & 1
    weight_a = weight(x, y, cal_a, taper, en_a, epoch.u[0], epoch.v[0], epoch.gain[0],
                      epoch.serving == 0, epoch.tag)
    weight_b = weight(x, y, cal_b, taper, en_b, epoch.u[1], epoch.v[1], epoch.gain[1],
                      epoch.serving == 1, epoch.tag)
    return weight_b << 16 | weight_a


# pointing engine

def direction(beam_words, segment, frame):
    """The direction (dx, dy, dz) of one segment for one frame."""
    base = 4 * segment
    start = beam_words[base + 3] & MASK16
    t = min(4095, (frame - start) % 65536)
    result = []
    for component in range(3):
        word = beam_words[base + component]
        c0, c1, c2 = signed16(word), signed16(word >> 16), signed16(word >> 32)
        a = sat16(c1 + ((c2 * t) >> 12))
        result.append(sat16(c0 + ((a * t) >> 12)))
    return tuple(result)


def point(beam_words, segment, rows, frame, offset):
    dx, dy, dz = direction(beam_words, segment, frame)
    r00, r01, r02, r10, r11, r12 = rows
    u = sat16(sat16((r00 * dx + r01 * dy + r02 * dz + (1 << 14)) >> 15) + offset[0])
    v = sat16(sat16((r10 * dx + r11 * dy + r12 * dz + (1 << 14)) >> 15) + offset[1])
    return u, v


def spiral_offset(beam_words, step):
    word = beam_words[128 + step]
    return signed16(word), signed16(word >> 16)


def rows_from_regs(att):
    return (signed16(att[0]), signed16(att[0] >> 16), signed16(att[1]),
            signed16(att[1] >> 16), signed16(att[2]), signed16(att[2] >> 16))


@dataclass(frozen=True)
class Entry:
    """One history entry: what the acquiring beam sent in a frame."""
    active: bool = False
    search: int = 0
    step: int = 0
    beam: int = 0
    # accepted ARMs before the snapshot; the 4-bit search number wraps, this count does not
    arms: int = field(default=0, compare=False)


@dataclass(frozen=True)
class Epoch:
    u: tuple
    v: tuple
    gain: tuple
    serving: int
    swap: bool
    entry: Entry
    offsets: tuple
    tag: int = 0

    def regs(self):
        return [(self.v[b] & MASK16) << 16 | (self.u[b] & MASK16) for b in range(2)]


@dataclass
class Controller:
    """Frame-level model of the core: registers, engine runs and handover control."""
    beams: list
    enable: int = 0
    acq_cfg: int = ACQ_CFG_RESET
    gain: int = 0
    att_shadow: list = field(default_factory=lambda: [0x7FFF, 0, 0x7FFF])
    seg_shadow: int = 0
    att_active: list = field(default_factory=lambda: [0x7FFF, 0, 0x7FFF])
    seg_active: int = 0
    frame: int = 0
    skipped: int = 0
    passes: int = 0
    last_tag: int = 0
    epoch_regs: list = field(default_factory=lambda: [0, 0])
    state: int = PARKED
    step: int = 0
    search: int = 0
    arms: int = 0
    dwell_count: int = 0
    swap_armed: bool = False
    serving: int = 0
    offsets: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    history: list = field(default_factory=lambda: [Entry()] * 8)
    last_entry: Entry = field(default_factory=Entry)
    pending: Epoch = None

    def reset(self):
        fresh = Controller(self.beams)
        self.__dict__.update(fresh.__dict__)

    # configuration fields

    @property
    def dwell(self):
        return (self.acq_cfg & 0xFF) or 1

    @property
    def spiral_len(self):
        return ((self.acq_cfg >> 8) & 0x7F) or 128

    @property
    def latency(self):
        return (self.acq_cfg >> 16) & 7

    @property
    def threshold(self):
        return (self.acq_cfg >> 24) & 0xFF

    # engine

    def engine_epoch(self, att=None, seg=None, gain=None):
        """The epoch that a run starting now computes for frame FRAME + 1."""
        att = self.att_active if att is None else att
        seg = self.seg_active if seg is None else seg
        gain = self.gain if gain is None else gain
        frame = (self.frame + 1) & MASK16
        acquiring = 1 - self.serving
        offsets = list(self.offsets)
        if self.swap_armed:
            offsets[acquiring] = spiral_offset(self.beams[acquiring], self.step)
            serving, swap, entry = acquiring, True, Entry()
        else:
            serving, swap = self.serving, False
            active = self.state in (SEARCH, HOLD)
            if active:
                offsets[acquiring] = spiral_offset(self.beams[acquiring], self.step)
            entry = Entry(active, self.search, self.step, acquiring, self.arms)
        rows = rows_from_regs(att)
        segments = (seg & 0x1F, (seg >> 8) & 0x1F)
        uv = [point(self.beams[b], segments[b], rows, frame, offsets[b]) for b in range(2)]
        return Epoch(u=(uv[0][0], uv[1][0]), v=(uv[0][1], uv[1][1]),
                     gain=(gain & 0xFF, (gain >> 8) & 0xFF), serving=serving, swap=swap,
                     entry=entry, offsets=tuple(offsets))

    def start_run(self):
        self.pending = self.engine_epoch()

    # frame strobe

    def strobe(self, start, request=False, arm=False, report=None):
        """Process one strobe with the request, ARM and report (beam, level) of its cycle.

        start says whether it starts a pass; returns the pass epoch or None."""
        measured = self.measured()
        self.frame = (self.frame + 1) & MASK16
        committed = None
        if start:
            committed = replace(self.pending, tag=self.passes & 7)
            self.last_tag = committed.tag
            self.passes = (self.passes + 1) & MASK16
            self.epoch_regs = committed.regs()
            self.offsets = list(committed.offsets)
            if committed.swap:
                self.serving = committed.serving
                self.swap_armed = False
                self.state = PARKED
            self.last_entry = committed.entry
        elif self.enable:
            self.skipped = (self.skipped + 1) & MASK16
        self.events(request, arm, report, measured)

        # the dwell comes last of the cycle's events
        entry = committed.entry if committed else None
        if (committed and not committed.swap and self.state == SEARCH and not self.swap_armed
                and entry.active and entry.search == self.search and entry.step == self.step):
            self.dwell_count += 1
            if self.dwell_count >= self.dwell:
                self.step = (self.step + 1) % self.spiral_len
                self.dwell_count = 0
        self.history[self.frame & 7] = self.last_entry
        self.start_run()
        return committed

    # modem inputs

    def measured(self):
        """History entry of the frame that a report now measures."""
        return self.history[(self.frame - self.latency) & 7]

    def events(self, request=False, arm=False, report=None, measured=None):
        """A request, an ARM and a report (beam, level) of one cycle, in the order of the specification."""
        if request:
            self.request()
        if arm:
            self.arm()
        if report is not None:
            self.report(*report, measured=measured)

    def report(self, beam, level, measured=None):
        if self.swap_armed or self.state not in (SEARCH, HOLD):
            return
        entry = self.measured() if measured is None else measured
        if not entry.active or entry.search != self.search or entry.beam != beam or entry.arms != self.arms:
            return
        passing = level >= self.threshold
        if self.state == SEARCH:
            if passing:
                self.state, self.step, self.dwell_count = HOLD, entry.step, 0
        elif entry.step == self.step and not passing:
            self.state = SEARCH
            self.step = (self.step + 1) % self.spiral_len
            self.dwell_count = 0

    def request(self):
        if self.state == HOLD:
            self.swap_armed = True

    def arm(self):
        if not self.swap_armed:
            self.state, self.step, self.dwell_count = SEARCH, 0, 0
            self.search = (self.search + 1) & 0xF
            self.arms += 1

    # host access

    def write(self, addr, data):
        """A register write; returns True when it restarts the engine."""
        if addr == CTRL:
            rise = (data & CTRL_ENABLE) and not self.enable
            self.enable = data & CTRL_ENABLE
            if data & CTRL_CLEAR:
                self.skipped = 0
            if data & CTRL_ARM:
                self.arm()
            if rise:
                self.start_run()
                return True
        elif addr == ACQ_CFG:
            self.acq_cfg = data & ACQ_CFG_MASK
        elif addr == GAIN:
            self.gain = data & MASK16
        elif addr in (ATT0, ATT1, ATT2):
            self.att_shadow[(addr - ATT0) // 4] = data & 0xFFFFFFFF
        elif addr == SEG:
            self.seg_shadow = data & 0x1F1F
        elif addr == COMMIT:
            self.att_active = list(self.att_shadow)
            self.seg_active = self.seg_shadow
        return False

    def read(self, addr, running=0, ready=0, busy=0):
        if addr == ID:
            return ID_VALUE
        if addr == CTRL:
            return self.enable
        if addr == STATUS:
            return (running | ready << 1 | busy << 2 | self.state << 4 | int(self.swap_armed) << 6
                    | self.serving << 7 | self.step << 8 | self.last_tag << 16 | self.search << 20)
        if addr == ACQ_CFG:
            return self.acq_cfg
        if addr == GAIN:
            return self.gain
        if addr == FRAME:
            return self.frame
        if addr == SKIPPED:
            return self.skipped
        if addr == PASSES:
            return self.passes
        if addr in (ATT0, ATT1, ATT2):
            return self.att_shadow[(addr - ATT0) // 4]
        if addr == SEG:
            return self.seg_shadow
        if addr == EPOCH_A:
            return self.epoch_regs[0]
        if addr == EPOCH_B:
            return self.epoch_regs[1]
        if addr == COMMIT:
            return 0
        raise ValueError(f"unmapped register 0x{addr:04x}")


# named fields of each readable register, for read-back comparison
READ_MASK = {ID: 0xFFFFFFFF, CTRL: 0x7, STATUS: 0x00F77FF7, ACQ_CFG: ACQ_CFG_MASK, GAIN: 0xFFFF,
             FRAME: 0xFFFF, SKIPPED: 0xFFFF, PASSES: 0xFFFF, ATT0: 0xFFFFFFFF, ATT1: 0xFFFFFFFF,
             ATT2: 0xFFFFFFFF, SEG: 0x1F1F, COMMIT: 0xFFFFFFFF, EPOCH_A: 0xFFFFFFFF,
             EPOCH_B: 0xFFFFFFFF}

REGISTERS = sorted(READ_MASK)
