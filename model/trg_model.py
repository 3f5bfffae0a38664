# =============================================================================
# trg_model.py : bit-exact reference model of the trigger engine
# =============================================================================

from __future__ import annotations

from dataclasses import dataclass, field

L = 7
N_DEFAULT = 6

CMD_APPLY = 1
CMD_ARM = 2
CMD_STOP = 4

KIND_RUNT = 0
KIND_WIDTH = 1
KIND_PATTERN = 2

QUAL_POSITIVE_RUNT = 0
QUAL_NEGATIVE_RUNT = 1
QUAL_POSITIVE_WIDTH = 2
QUAL_NEGATIVE_WIDTH = 3

LOG_DEPTH = 256
DURATION_LIMIT = 1 << 32

COMMIT_LEAD = 32
TARGET_MODULUS = 1 << 16


# -----------------------------------------------------------------------------
# Configuration and commands
# -----------------------------------------------------------------------------

@dataclass
class ChannelConfig:
    """Applied settings of one channel (THRESHOLD to DESKEW)."""
    lower: int = 0
    upper: int = 0
    qualify: int = 0
    runt_min: int = 0
    runt_max: int = 0
    width_min: int = 0
    width_max: int = 0
    deskew: int = 0


@dataclass
class MergeConfig:
    """Applied settings of the merge (MODE, PATTERN_TABLE, PATTERN_MIN/MAX,
    HOLDOFF)."""
    continuous: bool = False
    pattern_enable: bool = False
    table: int = 0
    pattern_min: int = 0
    pattern_max: int = 0
    holdoff: int = 0


@dataclass
class Config:
    """A complete set of shadow or applied values. The default is the reset value."""
    channels: list = field(default_factory=lambda: [ChannelConfig() for _ in range(4)])
    merge: MergeConfig = field(default_factory=MergeConfig)


@dataclass
class Command:
    """A command as it takes effect on cycle `cycle`.

    `config`, when given, is the complete shadow Config at the time of the
    command. It becomes the applied Config when `apply` is set. Without
    `apply` it only updates the shadow, and a later apply without a config
    applies it. Several commands on one cycle are ORed, the last config wins.
    """
    cycle: int
    apply: bool = False
    arm: bool = False
    stop: bool = False
    config: Config | None = None

    def bits(self) -> int:
        return (CMD_APPLY if self.apply else 0) | (CMD_ARM if self.arm else 0) | \
            (CMD_STOP if self.stop else 0)


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

@dataclass
class Bundle:
    """The north output of a tile for one cycle (xing_* and qual_*).

    For a cycle without samples, valid is 0 and S is held: state_prev is the
    held S and every state bit equals it. frac, overrun, restart and qual_*
    are 0, while cycle and cmd are still carried.
    """
    cycle: int
    valid: int = 0
    state_prev: int = 0
    state: int = 0
    frac: list = field(default_factory=lambda: [0] * 16)
    overrun: int = 0
    restart: int = 0
    cmd: int = 0
    qual_valid: int = 0
    qual_lane: int = 0
    qual_frac: int = 0
    qual_kind: int = 0

    def frac_bits(self) -> int:
        """xing_frac as an 80-bit value, lane l in bits [5l+4:5l]."""
        value = 0
        for lane, frac in enumerate(self.frac):
            value |= (frac & 0x1F) << (5 * lane)
        return value


@dataclass
class Trigger:
    """One trigger as presented on trig_* (cycle is the event's cycle)."""
    cycle: int
    lane: int
    frac: int
    kind: int
    channel: int
    overrun: int

    def record(self) -> int:
        """64-bit log record: cycle [47:0], lane [51:48], fraction [56:52],
        kind [58:57], channel [60:59], overrun [61]."""
        return ((self.cycle & ((1 << 48) - 1))
                | (self.lane & 0xF) << 48
                | (self.frac & 0x1F) << 52
                | (self.kind & 0x3) << 57
                | (self.channel & 0x3) << 59
                | (self.overrun & 0x1) << 61)


@dataclass
class Result:
    """Everything simulate() predicts.

    bundles[k][c] is channel k's bundle of cycle c, words[k][c] the word that
    channel k's feeder delivers on cycle c, and pattern[c] the merge's
    qualified pattern event of cycle c as (lane, frac) or None, armed or not.
    armed_after[c] is the engine's armed state at the end of cycle c, and
    log holds the records from the last accepted memory test on. held lists
    the events that would have triggered but for a holdoff, as Trigger.
    """
    bundles: list
    triggers: list
    log: list
    armed: bool
    words: list = field(default_factory=list)
    pattern: list = field(default_factory=list)
    armed_after: list = field(default_factory=list)
    held: list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Value conversions
# -----------------------------------------------------------------------------

def _signed8(value):
    return ((int(value) + 128) & 0xFF) - 128


def _samples8(samples):
    if len(samples) != 16:
        raise ValueError("a word holds 16 samples")
    if min(samples) < -128 or max(samples) > 127:
        return [_signed8(x) for x in samples]
    return list(samples)


def _channel_config(config):
    config = config if config is not None else ChannelConfig()
    return ChannelConfig(
        lower=_signed8(config.lower),
        upper=_signed8(config.upper),
        qualify=config.qualify & 0xF,
        runt_min=config.runt_min & 0xFFFFFFFF,
        runt_max=config.runt_max & 0xFFFFFFFF,
        width_min=config.width_min & 0xFFFFFFFF,
        width_max=config.width_max & 0xFFFFFFFF,
        deskew=config.deskew & 0x7F)


def _merge_config(config):
    config = config if config is not None else MergeConfig()
    return MergeConfig(
        continuous=bool(config.continuous),
        pattern_enable=bool(config.pattern_enable),
        table=config.table & 0xFFFF,
        pattern_min=config.pattern_min & 0xFFFFFFFF,
        pattern_max=config.pattern_max & 0xFFFFFFFF,
        holdoff=config.holdoff & 0xFFFFFFFF)


def _config(config):
    config = config if config is not None else Config()
    if len(config.channels) != 4:
        raise ValueError("a Config holds four channels")
    return Config(channels=[_channel_config(channel) for channel in config.channels],
                  merge=_merge_config(config.merge))


def _qualifies(duration, minimum, maximum):
    return duration < DURATION_LIMIT and minimum <= duration <= maximum


def timestamp(cycle, lane, frac):
    """A timestamp in 1/32 sample units."""
    return 512 * cycle + 32 * lane + frac


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class TileModel:
    """One channel tile, stepped one cycle at a time.

    step() needs the word of the next cycle and its command bits, because
    interval 15 ends on the next word's first sample and is not live when
    the next cycle is a restart.
    """

    def __init__(self, n=N_DEFAULT):
        if not 1 <= n <= 16:
            raise ValueError("N out of range")
        self.n = n
        self.state = 0
        self.previous_valid = False
        self.pulse_start = None
        self.positive_runt_start = None
        self.negative_runt_start = None

    def drop(self):
        self.pulse_start = None
        self.positive_runt_start = None
        self.negative_runt_start = None

    def step(self, cycle, word, next_word, cmd, next_cmd, config):
        """Bundle of `cycle`. config is the ChannelConfig applied on it."""
        valid, samples = word

        # arm mark
        if cmd & CMD_ARM:
            self.drop()

        # cycle without samples
        if not valid:
            self.previous_valid = False
            state = self.state
            return Bundle(cycle=cycle, valid=0, state_prev=state,
                          state=0xFFFF if state else 0, cmd=cmd)

        # restart and load
        xs = _samples8(samples)
        lower = config.lower
        upper = config.upper
        restart = (not self.previous_valid) or bool(cmd & CMD_APPLY)
        self.previous_valid = True
        if restart:
            self.drop()
            self.state = 1 if xs[0] > upper else 0

        # interval 15
        live = 15
        next_valid, next_samples = next_word
        if next_valid and not (next_cmd & CMD_APPLY):
            xs.append(_signed8(next_samples[0]))
            live = 16

        n = self.n
        qualify = config.qualify
        base = 512 * cycle
        state = self.state
        state_prev = state
        pulse_start = self.pulse_start
        positive_start = self.positive_runt_start
        negative_start = self.negative_runt_start
        state_bits = 0
        fracs = [0] * 16
        lower_count = 0
        upper_count = 0
        events = []

        for lane in range(16):
            x = xs[lane]

            # runt cancel by a sample between
            if positive_start is not None and x > upper:
                positive_start = None
            if negative_start is not None and x <= lower:
                negative_start = None

            if lane < live:
                y = xs[lane + 1]

                # upward crossings
                if y > x:
                    if x <= lower < y:
                        lower_count += 1
                        frac = (16 * (2 * lower + 1 - 2 * x)) // (y - x) if lower_count <= n else 0
                        positive_start = base + 32 * lane + frac
                    if x <= upper < y:
                        upper_count += 1
                        frac = (16 * (2 * upper + 1 - 2 * x)) // (y - x) if upper_count <= n else 0
                        now = base + 32 * lane + frac
                        if negative_start is not None:
                            if qualify & 2 and _qualifies(now - negative_start, config.runt_min, config.runt_max):
                                events.append((lane, frac, QUAL_NEGATIVE_RUNT))
                            negative_start = None
                        if state == 0:
                            state = 1
                            fracs[lane] = frac
                            if pulse_start is not None and qualify & 8 and \
                                    _qualifies(now - pulse_start, config.width_min, config.width_max):
                                events.append((lane, frac, QUAL_NEGATIVE_WIDTH))
                            pulse_start = now

                # downward crossings
                elif y < x:
                    if x > lower >= y:
                        lower_count += 1
                        frac = (16 * (2 * x - 2 * lower - 1)) // (x - y) if lower_count <= n else 0
                        now = base + 32 * lane + frac
                        if positive_start is not None:
                            if qualify & 1 and _qualifies(now - positive_start, config.runt_min, config.runt_max):
                                events.append((lane, frac, QUAL_POSITIVE_RUNT))
                            positive_start = None
                        if state == 1:
                            state = 0
                            fracs[lane] = frac
                            if pulse_start is not None and qualify & 4 and \
                                    _qualifies(now - pulse_start, config.width_min, config.width_max):
                                events.append((lane, frac, QUAL_POSITIVE_WIDTH))
                            pulse_start = now
                    if x > upper >= y:
                        upper_count += 1
                        frac = (16 * (2 * x - 2 * upper - 1)) // (x - y) if upper_count <= n else 0
                        negative_start = base + 32 * lane + frac

            if state:
                state_bits |= 1 << lane

        self.state = state
        self.pulse_start = pulse_start
        self.positive_runt_start = positive_start
        self.negative_runt_start = negative_start

        bundle = Bundle(cycle=cycle, valid=1, state_prev=state_prev, state=state_bits,
                        frac=fracs, overrun=int(lower_count > n or upper_count > n),
                        restart=int(restart), cmd=cmd)
        if events:
            lane, frac, kind = min(events)
            bundle.qual_valid = 1
            bundle.qual_lane = lane
            bundle.qual_frac = frac
            bundle.qual_kind = kind
        return bundle


def simulate_tile(words, marks, configs, n=N_DEFAULT, first_cycle=0, flush=False):
    """Bundles of one tile.

    words[i] = (valid, [16 signed samples]) is the word entering the tile on
    cycle first_cycle + i. marks maps a cycle to its command bits (apply 1,
    arm 2, stop 4). configs maps a cycle to the ChannelConfig applied from
    that cycle on. Before the first entry the applied values are all zero.
    Only an apply mark restarts the channel, so a configs entry belongs on an
    apply-marked cycle.

    The cycle before first_cycle is taken as not valid, so the first valid
    word is a restart. A bundle needs the next word for interval 15 and for
    knowing whether that word restarts, so the last word gives no bundle of
    its own: the result holds len(words) - 1 bundles. With flush=True the
    word after the end is taken as not valid and len(words) bundles are
    returned.
    """
    marks = marks or {}
    configs = configs or {}
    earlier = [cycle for cycle in configs if cycle <= first_cycle]
    applied = _channel_config(configs[max(earlier)] if earlier else None)
    later = iter(sorted(cycle for cycle in configs if cycle > first_cycle))
    next_change = next(later, None)

    tile = TileModel(n)
    empty = (0, [0] * 16)
    count = len(words) if flush else max(len(words) - 1, 0)
    bundles = []
    for index in range(count):
        cycle = first_cycle + index
        if next_change == cycle:
            applied = _channel_config(configs[cycle])
            next_change = next(later, None)
        next_word = words[index + 1] if index + 1 < len(words) else empty
        bundles.append(tile.step(cycle, words[index], next_word,
                                 marks.get(cycle, 0), marks.get(cycle + 1, 0), applied))
    return bundles


# -----------------------------------------------------------------------------
# Feeder
# -----------------------------------------------------------------------------

def feeder(samples, commands_for_channel, cycles=None, channel=0, tests=()):
    """Words that one channel's feeder delivers to its tile.

    samples[n] = (valid, [16 samples]) is the input sampled at edge n.
    commands_for_channel gives the channel's deskew at every apply command,
    as a dict cycle -> deskew or a list of (cycle, deskew) pairs. A list of
    Command is also taken, the deskew then being that of `channel` in each
    applied Config. The result
    is a list indexed by cycle c of (valid, samples): the word sampled at
    edge c - L - D, with D the deskew applied on cycle c. A blanking count
    R grows by D_new - D_old at each change (to at least 1 on a decrease),
    and every cycle with R above 0 is blanked while R counts down, so a
    decrease blanks cycle T and an increase by k blanks cycles T to
    T + k - 1. Edges before 0 and at or
    after len(samples) give words that are not valid, and a blanked word
    keeps its samples with valid 0. By default the list runs to the last
    cycle that can hold a word.

    tests lists the first cycles of memory tests (or MemoryTest). From a
    test's first cycle c on, a word sampled at an edge before c + 1,410 is
    not valid. The blanking count is not changed by a test.
    """
    if isinstance(commands_for_channel, dict):
        changes = dict(commands_for_channel)
    elif any(isinstance(item, Command) for item in commands_for_channel):
        _, applied = schedule(commands_for_channel)
        changes = {cycle: config.channels[channel].deskew for cycle, config in applied.items()}
    else:
        changes = {}
        for cycle, deskew in commands_for_channel:
            changes[cycle] = deskew
    if cycles is None:
        largest = max([0] + [deskew & 0x7F for deskew in changes.values()])
        cycles = max(len(samples) + L + largest, max(changes, default=-1) + 1)

    firsts = [test.first if isinstance(test, MemoryTest) else test for test in tests]
    empty = [0] * 16
    deskew = 0
    remaining = 0
    words = []
    for cycle in range(cycles):
        if cycle in changes:
            new = changes[cycle] & 0x7F
            if new != deskew:
                remaining += new - deskew
                if new < deskew:
                    remaining = max(remaining, 1)
            deskew = new
        blanked = remaining > 0
        if blanked:
            remaining -= 1
        edge = cycle - L - deskew
        if 0 <= edge < len(samples):
            valid, data = samples[edge]
            stale = any(first <= cycle and edge < first + MBIST_STALE_EDGES for first in firsts)
            valid = 1 if valid and not blanked and not stale else 0
            words.append((valid, data))
        else:
            words.append((0, empty))
    return words


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

class MergeModel:
    """Pattern, arm state, trigger selection and holdoff, stepped one cycle
    at a time. holdoff_last is the last cycle whose events the holdoff keeps
    from triggering, and held the event that it kept in the last step."""

    def __init__(self):
        self.armed = False
        self.pattern_start = None
        self.holdoff_last = -1
        self.held = None

    def pattern_step(self, cycle, bundles, cmd, config):
        """The earliest qualified pattern event of the cycle as (lane, frac)."""
        table = config.table
        if cmd & (CMD_APPLY | CMD_ARM) or any(bundle.restart for bundle in bundles):
            self.pattern_start = None

        # start vector
        vector = 0
        for channel, bundle in enumerate(bundles):
            vector |= (bundle.state_prev & 1) << channel
        pattern = (table >> vector) & 1
        if not pattern:
            self.pattern_start = None

        # changes grouped by timestamp
        groups = {}
        for channel, bundle in enumerate(bundles):
            if not bundle.valid:
                continue
            before = bundle.state_prev & 1
            for lane in range(16):
                after = (bundle.state >> lane) & 1
                if after != before:
                    groups.setdefault((lane, bundle.frac[lane]), []).append((channel, after))
                    before = after

        event = None
        base = 512 * cycle
        for lane, frac in sorted(groups):
            for channel, after in groups[(lane, frac)]:
                vector = (vector & ~(1 << channel)) | (after << channel)
            new = (table >> vector) & 1
            if new == pattern:
                continue
            now = base + 32 * lane + frac
            if new:
                self.pattern_start = now
            else:
                start = self.pattern_start
                self.pattern_start = None
                if start is not None and event is None and \
                        _qualifies(now - start, config.pattern_min, config.pattern_max):
                    event = (lane, frac)
            pattern = new
        return event

    def step(self, cycle, bundles, cmd, config):
        """Returns (trigger or None, pattern event or None) of the cycle."""
        self.held = None

        # arm and stop
        if cmd & CMD_ARM:
            self.armed = True
        elif cmd & CMD_STOP:
            self.armed = False

        pattern_event = self.pattern_step(cycle, bundles, cmd, config)
        if not self.armed:
            return None, pattern_event

        # earliest event, channels before pattern
        candidates = []
        for channel, bundle in enumerate(bundles):
            if bundle.qual_valid:
                candidates.append((bundle.qual_lane, bundle.qual_frac, channel, bundle))
        if config.pattern_enable and pattern_event is not None:
            candidates.append((pattern_event[0], pattern_event[1], 4, None))
        if not candidates:
            return None, pattern_event
        lane, frac, source, bundle = min(candidates, key=lambda item: item[:3])
        if source == 4:
            trigger = Trigger(cycle, lane, frac, KIND_PATTERN, 0,
                              int(any(item.overrun for item in bundles)))
        else:
            kind = KIND_RUNT if bundle.qual_kind < QUAL_POSITIVE_WIDTH else KIND_WIDTH
            trigger = Trigger(cycle, lane, frac, kind, source, bundle.overrun)

        # A held-off event leaves the engine armed in single mode. The
        # holdoff takes the H applied on the trigger's own cycle, so an apply
        # during a holdoff leaves its end where it was.
        if cycle <= self.holdoff_last:
            self.held = trigger
            return None, pattern_event
        self.holdoff_last = cycle + config.holdoff

        if not config.continuous:
            self.armed = False
        return trigger, pattern_event


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

def schedule(commands):
    """Command bits and newly applied Config per cycle.

    Returns (marks, applied): marks maps a cycle to its bits, applied maps
    an apply-marked cycle to the normalized Config that takes effect on it.
    Commands are taken in cycle order. A config updates the shadow, and an
    apply applies the shadow as it stands after every command of its cycle.
    """
    marks = {}
    applied = {}
    shadow = Config()
    ordered = sorted(commands, key=lambda command: command.cycle)
    for index, command in enumerate(ordered):
        if command.config is not None:
            shadow = command.config
        marks[command.cycle] = marks.get(command.cycle, 0) | command.bits()
        last_of_cycle = index + 1 == len(ordered) or ordered[index + 1].cycle != command.cycle
        if last_of_cycle and marks[command.cycle] & CMD_APPLY:
            applied[command.cycle] = _config(shadow)
    return marks, applied


def simulate(samples, commands, n=N_DEFAULT, cycles=None, tests=()):
    """Run the feeders, the four tiles, the merge and the log.

    samples is a list of four per-channel lists as for feeder(). commands is
    a list of Command, without those that a memory test made the block
    ignore. tests lists the accepted memory tests (MemoryTest). Cycles run
    from 0 (edge 0). Without `cycles` the run ends with the last cycle that
    holds a valid word or a command, whose bundle is complete because the
    samples after the lists are not valid. Returns a Result.
    """
    if len(samples) != 4:
        raise ValueError("four channels of samples are needed")
    marks, applied = schedule(commands)
    last_command = max(marks, default=-1)

    # feeders
    horizon = max(max(len(channel) for channel in samples) + L + 128, last_command + 1)
    if cycles is not None:
        horizon = max(horizon, cycles)
    horizon += 1
    words = []
    for channel in range(4):
        changes = {cycle: config.channels[channel].deskew for cycle, config in applied.items()}
        words.append(feeder(samples[channel], changes, horizon, tests=tests))
    if cycles is None:
        last_valid = -1
        for channel in range(4):
            for cycle in range(horizon - 1, -1, -1):
                if words[channel][cycle][0]:
                    last_valid = max(last_valid, cycle)
                    break
        cycles = max(last_valid, last_command) + 1

    # tiles and merge
    tiles = [TileModel(n) for _ in range(4)]
    merge = MergeModel()
    current = Config()
    bundles = [[], [], [], []]
    triggers = []
    patterns = []
    armed_after = []
    held = []
    for cycle in range(cycles):
        if cycle in applied:
            current = applied[cycle]
        cmd = marks.get(cycle, 0)
        next_cmd = marks.get(cycle + 1, 0)
        of_cycle = []
        for channel in range(4):
            bundle = tiles[channel].step(cycle, words[channel][cycle], words[channel][cycle + 1],
                                         cmd, next_cmd, current.channels[channel])
            bundles[channel].append(bundle)
            of_cycle.append(bundle)
        trigger, pattern_event = merge.step(cycle, of_cycle, cmd, current.merge)
        patterns.append(pattern_event)
        armed_after.append(merge.armed)
        if trigger is not None:
            triggers.append(trigger)
        if merge.held is not None:
            held.append(merge.held)

    # An accepted start empties the log. No trigger comes while a test waits
    # or runs, so the log holds the triggers after the last start.
    cleared = max([test.reached for test in tests], default=-1)
    logged = [trigger for trigger in triggers if trigger.cycle > cleared]
    log = [trigger.record() for trigger in logged[:LOG_DEPTH]]
    return Result(bundles=bundles, triggers=triggers, log=log, armed=merge.armed,
                  words=[channel[:cycles] for channel in words], pattern=patterns, armed_after=armed_after,
                  held=held)


# -----------------------------------------------------------------------------
# Commands and targets
# -----------------------------------------------------------------------------

def target_cycle(reached, target):
    """The cycle that a CMD or MBIST_CTRL target names, for a write that
    reaches clk_acq at edge `reached`: the first cycle at least 32 cycles
    later whose low 16 bits equal the target."""
    earliest = reached + COMMIT_LEAD
    return earliest + (target - earliest) % TARGET_MODULUS


# -----------------------------------------------------------------------------
# Memory test
# -----------------------------------------------------------------------------

MBIST_START = 1 << 16
MBIST_RUNNING = 1
MBIST_DONE = 2
MBIST_ABORTED = 4
FAIL_SHIFT = 4

# From the first cycle c on, words sampled before edge c + 1,410 are not valid
MBIST_STALE_EDGES = 1410

# Macros by fail bit: 4K + M for macro M of feeder K, then the log macros
FEEDER_MACROS = 16
LOG_LOW = 16
LOG_HIGH = 17
MACROS = 18
ALL_FAILS = (1 << MACROS) - 1

FEEDER_WORDS = 64
FEEDER_BITS = 64
LOG_WORDS = 256
LOG_BITS = 32

FAULT_STUCK_0 = 1
FAULT_STUCK_1 = 2
FAULT_NO_RISE = 3
FAULT_NO_FALL = 4
FAULT_ALIAS_A = 5
FAULT_ALIAS_B = 6
FAULT_COUPLING = 7

FAULT_NAMES = {
    FAULT_STUCK_0: "stuck-at-0",
    FAULT_STUCK_1: "stuck-at-1",
    FAULT_NO_RISE: "no rise",
    FAULT_NO_FALL: "no fall",
    FAULT_ALIAS_A: "port A alias",
    FAULT_ALIAS_B: "port B alias",
    FAULT_COUPLING: "bit coupling",
}


def feeder_macro(feeder_index, macro):
    """Fail bit number of macro M of feeder K."""
    return 4 * feeder_index + macro


def mbist_first_cycle(reached, value):
    """First cycle c of a test whose MBIST_CTRL write reaches clk_acq at edge
    `reached`. Bit 0 of the target is taken as 0, so c is even."""
    return target_cycle(reached, value & 0xFFFE)


# Cycles after an ARM mark reached tile 0 (three cycles before the ARM's
# cycle) or a trigger was on trig_, in which a start is ignored, as seen when
# the write reaches clk_acq
MBIST_QUIET_CYCLES = 32


def mbist_accepts(value, running, armed, pending, since=None):
    """Whether an MBIST_CTRL write starts a test. A write with START clear
    starts nothing, and a start is ignored while a test runs or waits, while
    the engine is armed or while a command is pending. since counts the
    cycles from the last ARM mark at tile 0, or the last trigger on trig_, to
    the write's arrival in clk_acq, and a start within 32 of them is
    ignored too."""
    quiet = since is None or since > MBIST_QUIET_CYCLES
    return bool(value & MBIST_START) and not (running or armed or pending) and quiet


# A reset of clk_reg alone aborts a test only when it begins before edge
# E - 2, E being the edge at which port A's BIST enable is first 0 again.
# A reset that falls between edges X and X + 1 begins at edge X.
REG_RESET_LATE_EDGES = 2


def reg_reset_aborts(ahead):
    """Whether a reset of clk_reg alone that begins at edge E - ahead ends
    the test as aborted. One that begins at E - 2 or later leaves it done,
    with both passes complete."""
    return ahead > REG_RESET_LATE_EDGES


def mbist_status(running=False, done=False, aborted=False, fails=0):
    """MBIST_STATUS: 0 after reset, running with every other bit 0 from an
    accepted start, and done or aborted with the fail bits at the end."""
    return int(running) | int(done) << 1 | int(aborted) << 2 | (fails & ALL_FAILS) << FAIL_SHIFT


@dataclass(frozen=True)
class Fault:
    """A fault of one macro, as the testbench's SRAM models inject it.

    Stuck-at and transition faults hold bit `other` of word `address`. An
    alias makes port A (or B) reach word `other` for `address`. A coupling
    fault forces bit other + 1 to 1 when a write raises bit other.
    """
    macro: int
    kind: int
    address: int
    other: int


class FaultyMemory:
    """One macro with its faults. A cell fault sets its cell when it is
    injected, as the models do."""

    def __init__(self, words, bits, faults, fill=0):
        self.words = words
        self.bits = bits
        self.faults = list(faults)
        self.cells = [fill & ((1 << bits) - 1)] * words
        for fault in self.faults:
            if fault.kind in (FAULT_STUCK_0, FAULT_NO_RISE):
                self.cells[fault.address] &= ~(1 << fault.other)
            elif fault.kind in (FAULT_STUCK_1, FAULT_NO_FALL):
                self.cells[fault.address] |= 1 << fault.other

    def _decoded(self, address, kind):
        for fault in self.faults:
            if fault.kind == kind and fault.address == address:
                return fault.other
        return address

    def write(self, address, data):
        address = self._decoded(address, FAULT_ALIAS_A)
        old = self.cells[address]
        value = data
        for fault in self.faults:
            if fault.address != address:
                continue
            bit = 1 << fault.other
            if fault.kind == FAULT_STUCK_0:
                value &= ~bit
            elif fault.kind == FAULT_STUCK_1:
                value |= bit
            elif fault.kind == FAULT_NO_RISE and not old & bit:
                value &= ~bit
            elif fault.kind == FAULT_NO_FALL and old & bit:
                value |= bit
            elif fault.kind == FAULT_COUPLING and fault.other + 1 < self.bits and not old & bit and data & bit:
                value |= bit << 1
        self.cells[address] = value

    def read(self, address, port="a"):
        kind = FAULT_ALIAS_A if port == "a" else FAULT_ALIAS_B
        return self.cells[self._decoded(address, kind)]


def march_background(address, bits, checkerboard):
    """The 0 of March C- at an address: all zeros, or bit j the parity of j
    plus bit 0 of the address."""
    if not checkerboard:
        return 0
    return sum(((j + address) & 1) << j for j in range(bits))


def march_c_minus(memory, checkerboard):
    """March C- through port A: w0; up r0,w1; up r1,w0; down r0,w1; down
    r1,w0; r0. Returns whether any read differed."""
    words, bits = memory.words, memory.bits
    mask = (1 << bits) - 1
    up = range(words)
    down = range(words - 1, -1, -1)

    def zero(address):
        return march_background(address, bits, checkerboard)

    failed = False
    for address in up:
        memory.write(address, zero(address))
    for order, expected, written in ((up, 0, 1), (up, 1, 0), (down, 0, 1), (down, 1, 0)):
        for address in order:
            failed |= memory.read(address) != zero(address) ^ (mask if expected else 0)
            memory.write(address, zero(address) ^ (mask if written else 0))
    for address in up:
        failed |= memory.read(address) != zero(address)
    return failed


def address_word(address):
    return address * 0x01010101


def log_passes(memory):
    """Port A writes each word with its address four times, port B reads
    all words, port A writes the inverse and port B reads again."""
    mask = (1 << memory.bits) - 1
    failed = False
    for inverse in (0, mask):
        for address in range(memory.words):
            memory.write(address, address_word(address) ^ inverse)
        for address in range(memory.words):
            failed |= memory.read(address, "b") != address_word(address) ^ inverse
    return failed


def memory_test_fails(faults, fill=0):
    """Fail bits that a whole test sets with the given faults, as a mask of
    macro numbers. Every macro runs March C- on both backgrounds, and the log
    macros then the address words through port B."""
    fails = 0
    for macro in sorted({fault.macro for fault in faults}):
        own = [fault for fault in faults if fault.macro == macro]
        log = macro >= FEEDER_MACROS
        memory = FaultyMemory(LOG_WORDS if log else FEEDER_WORDS, LOG_BITS if log else FEEDER_BITS, own, fill)
        failed = march_c_minus(memory, False)
        failed |= march_c_minus(memory, True)
        if log:
            failed |= log_passes(memory)
        if failed:
            fails |= 1 << macro
    return fails


@dataclass
class MemoryTest:
    """An accepted memory test. reached is the edge at which the start
    reached clk_acq, first the test's first cycle c. The end depends on the
    clk_reg hand-overs and is not modelled."""
    reached: int
    first: int
    faults: list = field(default_factory=list)

    def stale(self, cycle, edge):
        """Whether the word of a cycle, sampled at edge, is made not valid."""
        return cycle >= self.first and edge < self.first + MBIST_STALE_EDGES

    def fails(self):
        return memory_test_fails(self.faults)

    def status(self, running=False, aborted=False, fails=None):
        """MBIST_STATUS while the test runs, or at its end."""
        if running:
            return mbist_status(running=True, fails=0 if fails is None else fails)
        return mbist_status(done=not aborted, aborted=aborted, fails=self.fails() if fails is None else fails)


class RegisterPort:
    """What the register port returns for the log around memory tests: the
    clk_reg copy of the record count and the clk_acq count."""

    def __init__(self):
        self.copy = 0
        self.count = 0
        self.testing = False

    def start(self, accepted):
        """An MBIST_CTRL write, accepted or not, sets the copy to 0. An
        accepted one empties the log."""
        self.copy = 0
        if accepted:
            self.count = 0
            self.testing = True

    def end(self):
        self.testing = False

    def clear(self):
        """A LOG_CLEAR write, which has no effect on the log while a test runs."""
        self.copy = 0
        if not self.testing:
            self.count = 0

    def logged(self, records):
        """Triggers logged, which never come during a test."""
        if self.testing and records:
            raise ValueError("no trigger is logged while a test runs")
        self.count = min(LOG_DEPTH, self.count + records)

    def access(self):
        """Any other clk_acq access, which loads the copy."""
        self.copy = self.count

    def read_count(self):
        """LOG_COUNT, which loads the copy like every clk_acq access."""
        self.access()
        return self.count

    def read_log(self, address, records):
        """A LOG read: 0 at or above the copy, without a read of the macro."""
        index, high = divmod(address - 0x1000, 2)
        if index >= self.copy:
            return 0
        return records[index] >> 32 if high else records[index] & 0xFFFFFFFF


def command_ignored(reached, tests, ends):
    """Whether a CMD write that reaches clk_acq at edge `reached` is ignored:
    from a test's accepted start to its end, given per test."""
    return any(test.reached <= reached < end for test, end in zip(tests, ends))
