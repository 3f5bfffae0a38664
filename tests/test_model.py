# =============================================================================
# test_model.py : hand-worked cases for the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import trg_model as model  # noqa: E402
from model.trg_model import (  # noqa: E402
    CMD_APPLY, CMD_ARM, L, N_DEFAULT, ChannelConfig, Command, Config, MergeConfig,
    TileModel, Trigger, feeder, simulate, simulate_tile)

# Timestamps in these comments are in 1/32 sample units, 512 c + 32 l + f.

INVALID = (0, [0] * 16)
WIDE = (1 << 32) - 1


def word(*values):
    """A valid word whose last given value fills the remaining lanes."""
    values = list(values)
    return (1, values + [values[-1]] * (16 - len(values)))


def flat(value):
    return (1, [value] * 16)


# The hand-worked cases count crossings against N = 6.
N_WORKED = 6


def tile(words, config, marks=None, n=N_WORKED):
    return simulate_tile(words, marks or {}, {0: config}, n=n)


def block(channels, commands, cycles=None):
    """simulate() with channels given as lists of words, missing ones flat 0."""
    length = max(len(words) for words in channels)
    samples = [list(words) + [flat(0)] * (length - len(words)) for words in channels]
    samples += [[flat(0)] * length for _ in range(4 - len(samples))]
    return simulate(samples, commands, n=N_WORKED, cycles=cycles)


def config(channels, **merge):
    channels = list(channels) + [ChannelConfig() for _ in range(4 - len(channels))]
    return Config(channels=channels, merge=MergeConfig(**merge))


# -----------------------------------------------------------------------------
# Crossings and fractions
# -----------------------------------------------------------------------------

def test_fraction_31_upward():
    # upper 98, interval 0 from 0 to 100: a = |197 - 0| = 197, d = 100,
    # f = floor(3152 / 100) = 31. S loads 0 (0 <= 98) and rises in lane 0.
    bundles = tile([word(0, 100), flat(100)], ChannelConfig(lower=-100, upper=98))
    assert bundles[0].state_prev == 0
    assert bundles[0].state == 0xFFFF
    assert bundles[0].frac == [31] + [0] * 15


def test_fraction_0_upward():
    # upper 0, interval 0 from 0 to 100: a = |1 - 0| = 1, f = floor(16 / 100) = 0.
    # S still changes in lane 0, with fraction 0.
    bundles = tile([word(0, 100), flat(100)], ChannelConfig(lower=-100, upper=0))
    assert bundles[0].state == 0xFFFF
    assert bundles[0].frac == [0] * 16


def test_fraction_31_and_0_downward():
    # S loads 1 (100 > upper 50). lower 0, interval 0 from 100 to 0:
    # a = |1 - 200| = 199, f = floor(3184 / 100) = 31.
    bundles = tile([word(100, 0), flat(0)], ChannelConfig(lower=0, upper=50))
    assert bundles[0].state_prev == 1
    assert bundles[0].state == 0
    assert bundles[0].frac[0] == 31

    # lower 99 (S loads 1, 100 > 99): a = |199 - 200| = 1, f = floor(16 / 100) = 0.
    bundles = tile([word(100, 0), flat(0)], ChannelConfig(lower=99, upper=99))
    assert bundles[0].state == 0
    assert bundles[0].frac[0] == 0


def test_fraction_middle_and_interval_15():
    # Interval 15 of cycle 0 runs from x(0,15) = 10 to x(1,0) = 30. upper 15:
    # a = |31 - 20| = 11, d = 20, f = floor(176 / 20) = 8, so S rises in lane 15.
    bundles = tile([flat(10), flat(30), flat(30)], ChannelConfig(lower=0, upper=15))
    assert bundles[0].state == 0x8000
    assert bundles[0].frac[15] == 8
    assert bundles[1].state_prev == 1
    assert bundles[1].restart == 0


# -----------------------------------------------------------------------------
# First-N rule and overrun
# -----------------------------------------------------------------------------

def test_n_crossings_no_overrun():
    # lower -10, upper 10, lanes 0 to 6 alternate -20 and 20, so intervals 0
    # to 5 each cross both thresholds: 6 crossings per threshold, N = 6.
    # Upward -20 to 20: upper a = |21 + 40| = 61, f = floor(976 / 40) = 24.
    # Downward 20 to -20: lower a = |-19 - 40| = 59, f = floor(944 / 40) = 23.
    # S rises in lanes 0, 2, 4 and falls in lanes 1, 3, 5.
    words = [word(-20, 20, -20, 20, -20, 20, -20), flat(-20)]
    bundles = tile(words, ChannelConfig(lower=-10, upper=10))
    assert bundles[0].overrun == 0
    assert bundles[0].state == 0b010101
    assert bundles[0].frac == [24, 23, 24, 23, 24, 23] + [0] * 10


def test_n_plus_one_crossings_overrun():
    # Lanes 0 to 7 alternate: intervals 0 to 6 cross, 7 crossings per
    # threshold. The seventh (interval 6, upward) gets fraction 0, and S still
    # rises there and stays 1 to lane 15: state 0b1111_1111_1101_0101.
    words = [word(-20, 20, -20, 20, -20, 20, -20, 20), flat(20)]
    bundles = tile(words, ChannelConfig(lower=-10, upper=10))
    assert bundles[0].overrun == 1
    assert bundles[0].state == 0xFFD5
    assert bundles[0].frac == [24, 23, 24, 23, 24, 23, 0] + [0] * 9


def test_overrun_of_one_threshold():
    # lower -100 is never crossed. 0 and 20 alternate across upper 10 in
    # intervals 0 to 6: 7 crossings of upper alone. S rises once, in lane 0:
    # a = |21 - 0| = 21, d = 20, f = floor(336 / 20) = 16.
    words = [word(0, 20, 0, 20, 0, 20, 0, 20), flat(20)]
    bundles = tile(words, ChannelConfig(lower=-100, upper=10))
    assert bundles[0].overrun == 1
    assert bundles[0].state == 0xFFFF
    assert bundles[0].frac[0] == 16


def test_n_is_a_parameter():
    # With N = 3 the fourth crossing of each threshold (interval 3) already
    # has fraction 0.
    words = [word(-20, 20, -20, 20, -20), flat(-20)]
    bundles = tile(words, ChannelConfig(lower=-10, upper=10), n=3)
    assert bundles[0].overrun == 1
    assert bundles[0].frac[:4] == [24, 23, 24, 0]


# -----------------------------------------------------------------------------
# Restart, gaps and hysteresis
# -----------------------------------------------------------------------------

def test_consecutive_cycles_join():
    # lower 10, upper 50. Interval 15 of cycle 0 runs from 0 to 100 and is
    # live: upper a = |101 - 0| = 101, f = floor(1616 / 100) = 16.
    bundles = tile([flat(0), flat(100), flat(100)], ChannelConfig(lower=10, upper=50))
    assert (bundles[0].state, bundles[0].frac[15]) == (0x8000, 16)
    assert (bundles[1].state_prev, bundles[1].restart) == (1, 0)


def test_gap_of_one_cycle():
    # Cycle 1 is not valid, so interval 15 of cycle 0 is not live and cycle 2
    # restarts. S holds 0 through cycle 1 and loads 1 at cycle 2 (100 > 50),
    # with no edge reported.
    words = [flat(0), INVALID, flat(100), flat(100)]
    bundles = tile(words, ChannelConfig(lower=10, upper=50))
    assert (bundles[0].valid, bundles[0].restart, bundles[0].state) == (1, 1, 0)
    assert bundles[0].frac == [0] * 16
    assert (bundles[1].valid, bundles[1].state_prev, bundles[1].state) == (0, 0, 0)
    assert (bundles[2].restart, bundles[2].state_prev, bundles[2].state) == (1, 1, 0xFFFF)
    assert bundles[2].frac == [0] * 16


def test_gap_of_many_cycles():
    # 50 cycles without samples: S holds 1 and reads back on every bundle,
    # then loads 0 at the restart (0 <= 50).
    words = [flat(100)] + [INVALID] * 50 + [flat(0), flat(0)]
    bundles = tile(words, ChannelConfig(lower=10, upper=50))
    assert bundles[0].state == 0xFFFF
    assert all(b.state_prev == 1 and b.state == 0xFFFF and b.valid == 0 for b in bundles[1:51])
    assert (bundles[51].restart, bundles[51].state_prev, bundles[51].state) == (1, 0, 0)


def test_restart_by_apply():
    # An apply on cycle 1 makes interval 15 of cycle 0 dead, so the rise from
    # 0 to 100 is not reported. Cycle 1 restarts and loads S = 1.
    words = [flat(0), flat(100), flat(100)]
    cfg = ChannelConfig(lower=10, upper=50)
    bundles = simulate_tile(words, {1: CMD_APPLY}, {0: cfg, 1: cfg})
    assert (bundles[0].state, bundles[0].frac[15]) == (0, 0)
    assert (bundles[1].restart, bundles[1].cmd, bundles[1].state_prev) == (1, CMD_APPLY, 1)

    # With upper 120 applied at cycle 1 the load gives S = 0 (100 <= 120).
    raised = ChannelConfig(lower=10, upper=120)
    bundles = simulate_tile(words, {1: CMD_APPLY}, {0: cfg, 1: raised})
    assert (bundles[1].restart, bundles[1].state_prev, bundles[1].state) == (1, 0, 0)


def test_upper_below_lower():
    # lower 50, upper 10. Samples 0, 30, 0, 0, 60, 20 ...
    # interval 0, 0 to 30: upward across upper, S rises, a = 21, d = 30, f = 11
    # interval 1, 30 to 0: downward across upper only, S stays 1
    # interval 3, 0 to 60: upward across both, S already 1
    # interval 4, 60 to 20: downward across lower, S falls,
    #   a = |101 - 120| = 19, d = 40, f = floor(304 / 40) = 7
    words = [word(0, 30, 0, 0, 60, 20), flat(20)]
    bundles = tile(words, ChannelConfig(lower=50, upper=10))
    assert bundles[0].state == 0b01111
    assert bundles[0].frac[0] == 11
    assert bundles[0].frac[4] == 7


# -----------------------------------------------------------------------------
# Runts
# -----------------------------------------------------------------------------

def test_positive_runt():
    # lower 10, upper 50, samples 0, 30, 30, 0 ...
    # start, interval 0 upward across 10: a = 21, d = 30, f = 11, t = 11
    # end, interval 2 downward across 10: a = |21 - 60| = 39, f = floor(624 / 30) = 20,
    #   t = 64 + 20 = 84, duration 73, samples between are 30 and 30
    words = [word(0, 30, 30, 0), flat(0)]
    exact = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=73, runt_max=73)
    bundle = tile(words, exact)[0]
    assert bundle.state == 0
    assert (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac, bundle.qual_kind) == (1, 2, 20, 0)

    above = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=74, runt_max=100)
    assert tile(words, above)[0].qual_valid == 0
    below = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=0, runt_max=72)
    assert tile(words, below)[0].qual_valid == 0
    disabled = ChannelConfig(lower=10, upper=50, qualify=0xE, runt_min=0, runt_max=100)
    assert tile(words, disabled)[0].qual_valid == 0


def test_negative_runt():
    # lower -50, upper -10, samples 0, -30, -30, 0 ... S loads 1 (0 > -10).
    # start, interval 0 downward across -10: a = |-19 - 0| = 19, f = floor(304 / 30) = 10
    # end, interval 2 upward across -10: a = |-19 + 60| = 41, f = floor(656 / 30) = 21,
    #   t = 85, duration 75, samples between are -30 and -30 (above -50)
    words = [word(0, -30, -30, 0), flat(0)]
    cfg = ChannelConfig(lower=-50, upper=-10, qualify=2, runt_min=75, runt_max=75)
    bundle = tile(words, cfg)[0]
    assert bundle.state == 0xFFFF
    assert (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac, bundle.qual_kind) == (1, 2, 21, 1)


def test_negative_runt_cancelled_at_lower():
    # Same shape down to -50, which is at lower and so cancels the candidate.
    words = [word(0, -30, -50, -30, 0), flat(0)]
    cfg = ChannelConfig(lower=-50, upper=-10, qualify=2, runt_min=0, runt_max=WIDE)
    assert tile(words, cfg)[0].qual_valid == 0


def test_runt_cancelled_by_sample_above_upper():
    # lower 10, upper 50, samples 0, 30, 60, 30, 0, 30, 0 ...
    # interval 0 (0 to 30) starts a candidate at t = 11, sample 60 > 50 cancels
    # it, interval 3 (30 to 0) ends nothing. Interval 4 starts a new one at
    # t = 128 + 11 = 139, interval 5 (30 to 0, f = 20) ends it at
    # t = 160 + 20 = 180, duration 41.
    words = [word(0, 30, 60, 30, 0, 30, 0), flat(0)]
    cfg = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=0, runt_max=1000)
    bundle = tile(words, cfg)[0]
    assert (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac) == (1, 5, 20)

    # A sample exactly at upper (50) is not above it, so the first candidate
    # stands and ends in interval 3 at t = 96 + 20 = 116 (duration 105), ahead
    # of the second.
    words = [word(0, 30, 50, 30, 0, 30, 0), flat(0)]
    bundle = tile(words, cfg)[0]
    assert (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac) == (1, 3, 20)

    # With runt_max 104 the first is too long and the second is reported.
    cfg = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=0, runt_max=104)
    bundle = tile(words, cfg)[0]
    assert (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac) == (1, 5, 20)


def test_runt_across_cycles():
    # Start in interval 15 of cycle 0 (0 to 30, f = 11, t = 480 + 11 = 491),
    # end in interval 0 of cycle 1 (30 to 0, f = 20, t = 512 + 20 = 532):
    # duration 41, reported in cycle 1.
    words = [flat(0), word(30, 0), flat(0)]
    cfg = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=41, runt_max=41)
    bundles = tile(words, cfg)
    assert bundles[0].qual_valid == 0
    assert (bundles[1].qual_valid, bundles[1].qual_lane, bundles[1].qual_frac) == (1, 0, 20)


# -----------------------------------------------------------------------------
# Widths
# -----------------------------------------------------------------------------

def test_width_at_min_and_max():
    # lower 10, upper 50, samples 0, 100, 100, 100, 0, 0, 0, 0, 100 ...
    # rise, interval 0: a = 101, f = 16, t = 16
    # fall, interval 3: a = |21 - 200| = 179, f = 28, t = 96 + 28 = 124, positive 108
    # rise, interval 7: f = 16, t = 224 + 16 = 240, negative 116
    words = [word(0, 100, 100, 100, 0, 0, 0, 0, 100), flat(100)]

    def qual(qualify, low, high):
        cfg = ChannelConfig(lower=10, upper=50, qualify=qualify, width_min=low, width_max=high)
        bundle = tile(words, cfg)[0]
        return (bundle.qual_valid, bundle.qual_lane, bundle.qual_frac, bundle.qual_kind)

    assert qual(4, 108, 108) == (1, 3, 28, 2)
    assert qual(4, 109, WIDE)[0] == 0
    assert qual(4, 0, 107)[0] == 0
    assert qual(8, 116, 116) == (1, 7, 16, 3)
    assert qual(8, 117, WIDE)[0] == 0
    assert qual(8, 0, 115)[0] == 0

    # Both enabled: the earliest by lane is reported.
    assert qual(12, 0, WIDE) == (1, 3, 28, 2)


def test_width_never_wraps_at_32_bits():
    # S rises at t0 = 16 in cycle 0 and stays 1. The model is stepped directly
    # to cycle 2^23 + 1, since nothing happens in between. The fall there lies
    # in interval 0 (100 to 0, f = 28): t1 = 512 (2^23 + 1) + 28.
    # Duration t1 - t0 = 2^32 + 524, which a 32-bit counter would see as 524.
    cfg = ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=1000)
    model = TileModel()
    model.step(0, word(0, 100), flat(100), 0, 0, cfg)
    far = (1 << 23) + 1
    bundle = model.step(far, word(100, 0), flat(0), 0, 0, cfg)
    assert bundle.state == 0 and bundle.frac[0] == 28
    assert bundle.qual_valid == 0

    # One cycle earlier the duration is 2^32 - 512 + 524 = 2^32 + 12, still too long,
    # and with the limits at 0 and 2^32 - 1 it is never taken.
    model = TileModel()
    model.step(0, word(0, 100), flat(100), 0, 0,
               ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=WIDE))
    bundle = model.step(far - 1, word(100, 0), flat(0), 0, 0,
                        ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=WIDE))
    assert bundle.qual_valid == 0

    # Two cycles earlier it is 2^32 - 500, which qualifies.
    model = TileModel()
    model.step(0, word(0, 100), flat(100), 0, 0,
               ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=WIDE))
    bundle = model.step(far - 2, word(100, 0), flat(0), 0, 0,
                        ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=WIDE))
    assert bundle.qual_valid == 1


def test_restart_drops_width():
    # The rise in cycle 0 would give a 652-unit pulse ending in cycle 1, but
    # the apply on cycle 1 restarts the channel and drops it.
    words = [word(0, 0, 0, 0, 100), word(100, 100, 100, 100, 100, 100, 100, 100, 0), flat(0)]
    cfg = ChannelConfig(lower=10, upper=50, qualify=4, width_min=0, width_max=WIDE)
    assert simulate_tile(words, {}, {0: cfg})[1].qual_valid == 1
    bundles = simulate_tile(words, {1: CMD_APPLY}, {0: cfg, 1: cfg})
    assert bundles[1].restart == 1 and bundles[1].qual_valid == 0


# -----------------------------------------------------------------------------
# Pattern
# -----------------------------------------------------------------------------

# Channels 0 and 1 use lower 10 and upper 50. Words of edge n are in cycle n + 7.
# edge 1, lanes 4 to 15 at 100: rise in interval 3, f = 16, t = 4096 + 96 + 16 = 4208
# edge 2, lanes 8 to 15 at 0: fall in interval 7 across 10, a = 179, f = 28,
#   t = 4608 + 224 + 28 = 4860
# edge 2 all 100, edge 3 all 0: fall in interval 15, t = 4608 + 480 + 28 = 5116
RISE = word(0, 0, 0, 0, 100)
FALL = word(100, 100, 100, 100, 100, 100, 100, 100, 0)
STEP = ChannelConfig(lower=10, upper=50)


def test_pattern_with_equal_timestamps():
    # P true for V = 0011 in any S2, S3: table bits 3, 7, 11, 15 = 0x8888.
    # Channels 0 and 1 rise together at 4208, P rises. Channel 0 falls at 4860,
    # P falls: duration 652. Channel 2 (lower -10, upper 10) toggles 7 times in
    # cycle 9 and does not move P, but its overrun is ORed into the trigger.
    channel0 = [flat(0), RISE, FALL, flat(0)]
    channel1 = [flat(0), RISE, flat(100), flat(0)]
    channel2 = [flat(-20), flat(-20), word(-20, 20, -20, 20, -20, 20, -20, 20), flat(20)]
    cfg = config([STEP, STEP, ChannelConfig(lower=-10, upper=10)], pattern_enable=True,
                 table=0x8888, pattern_min=652, pattern_max=652)
    result = block([channel0, channel1, channel2], [Command(0, apply=True, arm=True, config=cfg)])
    assert result.bundles[2][9].overrun == 1
    assert result.triggers == [Trigger(9, 7, 28, 2, 0, 1)]


def test_pattern_changes_at_one_timestamp_apply_together():
    # P true only for V = 0001 (table 0x0002). Both channels rise at 4208, so V
    # goes 0000 to 0011 in one step and P never rises. Taken one at a time
    # they would make a zero-length pattern that pattern_min 0 accepts.
    channel0 = [flat(0), RISE, FALL, flat(0)]
    channel1 = [flat(0), RISE, flat(100), flat(0)]
    cfg = config([STEP, STEP], pattern_enable=True, table=0x0002,
                 pattern_min=0, pattern_max=WIDE, continuous=True)
    result = block([channel0, channel1], [Command(0, apply=True, arm=True, config=cfg)])
    assert result.triggers == []

    # Channel 1 one lane later (interval 4, t = 4240): P true from 4208 to 4240.
    channel1 = [flat(0), word(0, 0, 0, 0, 0, 100), flat(100), flat(0)]
    result = block([channel0, channel1], [Command(0, apply=True, arm=True, config=cfg)])
    assert result.triggers == [Trigger(8, 4, 16, 2, 0, 0)]


def test_pattern_true_at_restart():
    # P true for V = 0000 (table 0x0001), so it is already true at the restart
    # of cycle 7 and is not measured. Channel 0 rises at 4208 (P falls, no
    # event, where timing from the start of cycle 7 would give 624), falls at
    # 4860 (P rises) and rises again at (10, 3, 16), t = 5120 + 96 + 16 = 5232:
    # duration 372.
    channel0 = [flat(0), RISE, FALL, RISE, flat(100)]
    cfg = config([STEP], pattern_enable=True, table=0x0001,
                 pattern_min=0, pattern_max=1000, continuous=True)
    result = block([channel0], [Command(0, apply=True, arm=True, config=cfg)])
    assert result.triggers == [Trigger(10, 3, 16, 2, 0, 0)]

    # An apply on cycle 10 restarts every channel and drops the measurement.
    commands = [Command(0, apply=True, arm=True, config=cfg), Command(10, apply=True)]
    assert block([channel0], commands).triggers == []

    # So does an arm mark on cycle 10.
    commands = [Command(0, apply=True, config=cfg), Command(10, arm=True)]
    result = block([channel0], commands)
    assert result.triggers == [] and result.armed


def test_tie_channel_before_pattern():
    # P = S0 (table 0xAAAA). Channel 0's positive pulse, 4208 to 4860, ends at
    # the same timestamp as the pattern-true interval: duration 652 for both.
    def run(qualify0, qualify1):
        width = dict(lower=10, upper=50, width_min=0, width_max=WIDE)
        cfg = config([ChannelConfig(qualify=qualify0, **width), ChannelConfig(qualify=qualify1, **width)],
                     pattern_enable=True, table=0xAAAA, pattern_min=0, pattern_max=WIDE)
        channel = [flat(0), RISE, FALL, flat(0)]
        return block([channel, channel], [Command(0, apply=True, arm=True, config=cfg)]).triggers

    assert run(4, 4) == [Trigger(9, 7, 28, 1, 0, 0)]
    assert run(0, 4) == [Trigger(9, 7, 28, 1, 1, 0)]
    assert run(0, 0) == [Trigger(9, 7, 28, 2, 0, 0)]


# -----------------------------------------------------------------------------
# Arm, stop and trigger modes
# -----------------------------------------------------------------------------

RUNT = word(0, 30, 30, 0)
RUNT_CFG = ChannelConfig(lower=10, upper=50, qualify=1, runt_min=0, runt_max=1000)


def test_single_mode_trigger_in_arm_cycle():
    # Edges 2, 3 and 4 (cycles 9, 10, 11) each hold a runt ending at lane 2,
    # fraction 20. Armed on cycle 9, the runt that starts in cycle 9 triggers;
    # single mode disarms from cycle 10, so cycle 10 is not taken. A new arm
    # on cycle 11 takes the next one and leaves the engine disarmed.
    channel0 = [flat(0), flat(0), RUNT, RUNT, RUNT, flat(0)]
    commands = [Command(0, apply=True, config=config([RUNT_CFG])), Command(9, arm=True),
                Command(11, arm=True)]
    result = block([channel0], commands)
    assert result.bundles[0][10].qual_valid == 1
    assert result.triggers == [Trigger(9, 2, 20, 0, 0, 0), Trigger(11, 2, 20, 0, 0, 0)]
    assert result.armed is False


def test_arm_drops_earlier_start():
    # The runt of test_runt_across_cycles, in cycles 8 and 9: it starts at
    # (8, 15, 11) and ends at (9, 0, 20). Armed on cycle 8 it triggers. Armed on
    # cycle 9 its start lies before the arm and it is dropped in the tile too.
    channel0 = [flat(0), flat(0), word(30, 0), flat(0)]
    cfg = config([RUNT_CFG])
    result = block([channel0], [Command(0, apply=True, config=cfg), Command(8, arm=True)])
    assert result.triggers == [Trigger(9, 0, 20, 0, 0, 0)]
    result = block([channel0], [Command(0, apply=True, config=cfg), Command(9, arm=True)])
    assert result.bundles[0][9].qual_valid == 0
    assert result.triggers == []


def test_continuous_stop_and_arm_over_stop():
    # A runt in every cycle from 9 to 14. Continuous mode triggers on each armed
    # cycle. STOP on 11 disarms, ARM with STOP on 13 leaves the engine armed.
    channel0 = [flat(0), flat(0)] + [RUNT] * 6 + [flat(0)]
    cfg = config([RUNT_CFG], continuous=True)
    commands = [Command(0, apply=True, config=cfg), Command(9, arm=True), Command(11, stop=True),
                Command(13, arm=True, stop=True)]
    result = block([channel0], commands)
    assert [t.cycle for t in result.triggers] == [9, 10, 13, 14]
    assert result.armed is True


def test_disarmed_after_reset():
    channel0 = [flat(0), flat(0), RUNT, flat(0)]
    result = block([channel0], [Command(0, apply=True, config=config([RUNT_CFG]))])
    assert result.bundles[0][9].qual_valid == 1
    assert result.triggers == [] and result.armed is False


# -----------------------------------------------------------------------------
# Event log
# -----------------------------------------------------------------------------

def test_record_layout():
    # 0x123456789ABC in [47:0], lane 0xA << 48, fraction 0x15 << 52, kind 2 << 57,
    # channel 3 << 59, overrun 1 << 61. The top 16 bits are
    # 0x000A + 0x0150 + 0x0400 + 0x1800 + 0x2000 = 0x3D5A.
    assert Trigger(0x123456789ABC, 0xA, 0x15, 2, 3, 1).record() == 0x3D5A123456789ABC
    # cycle 9, lane 2, fraction 20: 9 + (2 << 48) + (20 << 52)
    assert Trigger(9, 2, 20, 0, 0, 0).record() == 0x0142000000000009


def test_log_full_at_256():
    # 300 cycles with a runt each, continuous: 300 triggers, the first 256 logged.
    channel0 = [flat(0), flat(0)] + [RUNT] * 300 + [flat(0)]
    cfg = config([RUNT_CFG], continuous=True)
    result = block([channel0], [Command(0, apply=True, arm=True, config=cfg)])
    assert len(result.triggers) == 300
    assert len(result.log) == 256
    assert result.log[0] == Trigger(9, 2, 20, 0, 0, 0).record()
    assert result.log[255] == Trigger(9 + 255, 2, 20, 0, 0, 0).record()


# -----------------------------------------------------------------------------
# Holdoff
# -----------------------------------------------------------------------------

def runts(count, before=2):
    """A runt ending at (c, 2, 20) in each of count cycles from cycle 7 + before."""
    return [flat(0)] * before + [RUNT] * count + [flat(0)]


def holdoff_config(holdoff, continuous=True):
    return config([RUNT_CFG], continuous=continuous, holdoff=holdoff)


def cycles_of(events):
    return [event.cycle for event in events]


def test_holdoff_zero_is_release():
    # H = 0 gives a trigger in every armed cycle, as test_continuous_stop_and_arm_over_stop
    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config(0))])
    assert cycles_of(result.triggers) == [9, 10, 11, 12, 13, 14]
    assert result.held == []

    # H is 32 bits wide, so 2^32 is applied as 0 and 2^32 + 3 as 3
    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config(1 << 32))])
    assert cycles_of(result.triggers) == [9, 10, 11, 12, 13, 14]
    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config((1 << 32) + 3))])
    assert cycles_of(result.triggers) == [9, 13]


def test_holdoff_one():
    # The trigger of cycle c holds off cycle c + 1 alone.
    result = block([runts(7)], [Command(0, apply=True, arm=True, config=holdoff_config(1))])
    assert cycles_of(result.triggers) == [9, 11, 13, 15]
    assert cycles_of(result.held) == [10, 12, 14]
    assert result.log == [trigger.record() for trigger in result.triggers]


def test_holdoff_255_and_256():
    # Cycle c + H is the last held off and c + H + 1 triggers, across the
    # carry out of the low byte at 256.
    for holdoff in (255, 256):
        result = block([runts(2 * holdoff + 4)], [Command(0, apply=True, arm=True, config=holdoff_config(holdoff))])
        assert cycles_of(result.triggers) == [9, 9 + holdoff + 1, 9 + 2 * (holdoff + 1)]
        assert cycles_of(result.held)[:2] == [10, 11]
        assert 9 + holdoff in cycles_of(result.held)
        assert len(result.log) == 3


def test_holdoff_largest():
    # H = 2^32 - 1 holds off every later event of a run.
    result = block([runts(300)], [Command(0, apply=True, arm=True, config=holdoff_config(WIDE))])
    assert cycles_of(result.triggers) == [9]
    assert len(result.held) == 299
    assert result.armed is True


def test_holdoff_counts_cycles_without_samples():
    # Runts in cycles 9 to 11 and from 17, no samples in cycles 12 to 16. With
    # H = 8 the holdoff of cycle 9 ends after cycle 17, and cycle 18 triggers.
    # Counting valid cycles only would hold off up to cycle 22.
    channel0 = [flat(0)] * 2 + [RUNT] * 3 + [INVALID] * 5 + [RUNT] * 8 + [flat(0)]
    result = block([channel0], [Command(0, apply=True, arm=True, config=holdoff_config(8))])
    assert result.bundles[0][17].restart == 1 and result.bundles[0][17].qual_valid == 1
    assert cycles_of(result.triggers) == [9, 18]
    assert cycles_of(result.held) == [10, 11, 17] + list(range(19, 25))


def test_holdoff_single_mode():
    # H = 4 in single mode. The trigger of cycle 9 disarms and holds off
    # cycles 10 to 13. An ARM on 11 arms the engine, the held-off events of
    # 11 to 13 leave it armed, and cycle 14 triggers. An ARM on 19, the first
    # cycle after the next holdoff, triggers at once.
    commands = [Command(0, apply=True, config=holdoff_config(4, continuous=False)), Command(9, arm=True),
                Command(11, arm=True), Command(19, arm=True)]
    result = block([runts(14)], commands)
    assert cycles_of(result.triggers) == [9, 14, 19]
    assert cycles_of(result.held) == [11, 12, 13]
    assert result.armed_after[10] is False
    assert all(result.armed_after[cycle] for cycle in (11, 12, 13))
    assert result.armed_after[14] is False and result.armed_after[18] is False
    assert result.armed is False

    # An ARM on the last held-off cycle arms, and the next cycle triggers.
    commands = [Command(0, apply=True, config=holdoff_config(4, continuous=False)), Command(9, arm=True),
                Command(13, arm=True)]
    result = block([runts(14)], commands)
    assert cycles_of(result.triggers) == [9, 14]
    assert cycles_of(result.held) == [13]


def test_holdoff_apply_changes_h():
    # H = 10 from cycle 0. An APPLY on 14 sets H = 2 during the holdoff of
    # cycle 9, which still ends after cycle 19. Cycles 20, 23 and 26 then
    # trigger with H = 2. An APPLY on 27 sets H = 10 during the holdoff of
    # 26, which ends after 28, and the trigger of 29 holds off to 39.
    commands = [Command(0, apply=True, arm=True, config=holdoff_config(10)),
                Command(14, apply=True, config=holdoff_config(2)),
                Command(27, apply=True, config=holdoff_config(10))]
    result = block([runts(38)], commands)
    assert cycles_of(result.triggers) == [9, 20, 23, 26, 29, 40]


def test_holdoff_runs_through_stop_and_arm():
    # H = 6. STOP on 11 and ARM on 13 leave the holdoff of cycle 9 running
    # up to 15, so 16 is the next trigger.
    commands = [Command(0, apply=True, arm=True, config=holdoff_config(6)), Command(11, stop=True),
                Command(13, arm=True)]
    result = block([runts(10)], commands)
    assert cycles_of(result.triggers) == [9, 16]
    assert cycles_of(result.held) == [10, 13, 14, 15, 17, 18]


def test_holdoff_keeps_measurements():
    # Channel 0 triggers on cycle 9 with H = 3. Channel 1's runt starts at
    # (12, 15, 11), inside the holdoff, and ends at (13, 0, 20), after it.
    channel0 = [flat(0), flat(0), RUNT, flat(0), flat(0), flat(0), flat(0), flat(0)]
    channel1 = [flat(0)] * 6 + [word(30, 0), flat(0)]
    cfg = config([RUNT_CFG, RUNT_CFG], continuous=True, holdoff=3)
    result = block([channel0, channel1], [Command(0, apply=True, arm=True, config=cfg)])
    assert result.triggers == [Trigger(9, 2, 20, 0, 0, 0), Trigger(13, 0, 20, 0, 1, 0)]


# -----------------------------------------------------------------------------
# Feeder and deskew
# -----------------------------------------------------------------------------

def edges(count):
    """Word n carries n in every lane, so a cycle shows which edge it holds."""
    return [(1, [n] * 16) for n in range(count)]


def delivered(words, cycle):
    valid, data = words[cycle]
    return data[0] if valid else None


def test_deskew_fixed_values():
    # Edge 0 reaches cycle L + D, and nothing valid comes earlier.
    for deskew in (0, 1, 126, 127):
        words = feeder(edges(20), [(0, deskew)])
        assert delivered(words, L + deskew - 1) is None
        assert delivered(words, L + deskew) == 0
        assert delivered(words, L + deskew + 19) == 19
        assert len(words) == L + deskew + 20


def test_deskew_decrease_blanks_seam():
    # 10 to 4 at cycle 50: cycle 49 holds edge 49 - 7 - 10 = 32, cycle 50 would
    # hold edge 39 and is blanked, cycle 51 holds edge 40. Edges 33 to 38 are
    # skipped.
    words = feeder(edges(100), [(0, 10), (50, 4)])
    assert [delivered(words, c) for c in (49, 50, 51)] == [32, None, 40]


def test_deskew_increase_blanks_span():
    # 4 to 10 at cycle 50: cycle 49 holds edge 38, cycles 50 to 55 would repeat
    # edges 33 to 38 and are blanked, cycle 56 holds edge 39.
    words = feeder(edges(100), [(0, 4), (50, 10)])
    assert delivered(words, 49) == 38
    assert all(delivered(words, c) is None for c in range(50, 56))
    assert delivered(words, 56) == 39


def test_deskew_extremes_both_ways():
    # 126 to 127 at cycle 200: one blanked cycle, then edge 200 - 7 - 127 = 66.
    words = feeder(edges(300), [(0, 126), (200, 127)])
    assert [delivered(words, c) for c in (199, 200, 201)] == [66, None, 67]
    # 127 to 126 at 200: cycle 199 holds 65, cycle 200 (edge 67) is the seam.
    words = feeder(edges(300), [(0, 127), (200, 126)])
    assert [delivered(words, c) for c in (199, 200, 201)] == [65, None, 68]
    # 0 to 127 at 200: cycles 200 to 326 blanked, cycle 327 holds 193.
    words = feeder(edges(400), [(0, 0), (200, 127)])
    assert delivered(words, 199) == 192
    assert all(delivered(words, c) is None for c in range(200, 327))
    assert delivered(words, 327) == 193
    # 127 to 0 at 200: cycle 199 holds 65, edges 66 to 192 are skipped.
    words = feeder(edges(400), [(0, 127), (200, 0)])
    assert [delivered(words, c) for c in (199, 200, 201)] == [65, None, 194]


def test_apply_without_deskew_change():
    # An apply that keeps deskew 5 blanks nothing: cycle 50 holds edge 38.
    words = feeder(edges(100), [(0, 5), (50, 5)])
    assert [delivered(words, c) for c in (49, 50, 51)] == [37, 38, 39]


def test_feeder_takes_commands():
    # Channel 2's deskew from Command objects: 3 from cycle 0, so cycle 10
    # holds edge 0.
    cfg = config([ChannelConfig(), ChannelConfig(), ChannelConfig(deskew=3)])
    words = feeder(edges(20), [Command(0, apply=True, config=cfg)], channel=2)
    assert [delivered(words, c) for c in (9, 10)] == [None, 0]


def test_deskew_change_restarts_tile():
    # Channel 0 deskew 10 to 4 at cycle 50 through simulate(): the seam at 50 is
    # not valid and cycle 51 restarts.
    cfg_before = config([ChannelConfig(deskew=10)])
    cfg_after = config([ChannelConfig(deskew=4)])
    samples = [[flat(0)] * 100]
    commands = [Command(0, apply=True, config=cfg_before), Command(50, apply=True, config=cfg_after)]
    result = block(samples, commands)
    bundles = result.bundles[0]
    assert (bundles[49].valid, bundles[49].restart) == (1, 0)
    assert (bundles[50].valid, bundles[50].cmd) == (0, CMD_APPLY)
    assert (bundles[51].valid, bundles[51].restart) == (1, 1)


def test_held_state_enters_pattern():
    # Channel 2 sits at 100 (S2 = 1) until an apply on cycle 20 raises its
    # deskew from 0 to 100, which blanks cycles 20 to 119. S2 keeps 1 through
    # them. Channel 0 rises at (30, 3, 16) and falls at (31, 7, 28), so P,
    # true for S2 = 1 and S0 = 1 (table 0xA0A0), is true for 652 units and
    # triggers before channel 2 has restarted. Channel 3 never has samples
    # and holds S3 = 0, which the table does not need.
    def run(level):
        channel0 = [flat(0)] * 23 + [RISE, FALL] + [flat(0)] * 120
        channel2 = [flat(level)] * 145
        channel3 = [INVALID] * 145
        steps = [STEP, STEP, STEP, STEP]
        before = config(steps, pattern_enable=True, table=0xA0A0, pattern_min=0, pattern_max=WIDE,
                        continuous=True)
        raised = config(steps[:2] + [ChannelConfig(lower=10, upper=50, deskew=100), STEP], pattern_enable=True,
                        table=0xA0A0, pattern_min=0, pattern_max=WIDE, continuous=True)
        commands = [Command(0, apply=True, arm=True, config=before), Command(20, apply=True, config=raised)]
        return block([channel0, [flat(0)] * 145, channel2, channel3], commands)

    result = run(100)
    assert [(b.valid, b.state_prev) for b in result.bundles[2][29:32]] == [(0, 1)] * 3
    assert result.bundles[2][120].restart == 1
    assert result.bundles[3][31].valid == 0
    assert result.triggers == [Trigger(31, 7, 28, 2, 0, 0)]

    # with channel 2 at 0 the held state is 0 and nothing triggers
    assert run(0).triggers == []


def test_cycles_before_first_word():
    # With deskew 0 the first word arrives on cycle 7. Cycles 0 to 6 are
    # bundles without samples, and the run ends on the last word's cycle.
    result = block([[flat(5)] * 3], [])
    assert len(result.bundles[0]) == L + 3
    assert all(b.valid == 0 for b in result.bundles[0][:L])
    assert (result.bundles[0][L].valid, result.bundles[0][L].restart) == (1, 1)
    assert result.bundles[3][L].valid == 1


# -----------------------------------------------------------------------------
# Memory test
# -----------------------------------------------------------------------------

def test_target_cycle():
    # A write that reaches clk_acq at edge 1000 acts on cycle 1032 at the
    # earliest. A target one cycle short of that waits 65,536 cycles.
    assert model.target_cycle(1000, 1032) == 1032
    assert model.target_cycle(1000, 1031) == 1031 + 65536
    assert model.target_cycle(70000, 5000) == 65536 + 5000
    assert model.target_cycle(65530, 30) == 65536 + 30


def test_first_cycle_clears_bit_0():
    # Target 2001 is taken as 2000, so the test begins on an even cycle.
    value = model.MBIST_START | 2001
    assert model.mbist_first_cycle(1000, value) == 2000
    assert model.mbist_first_cycle(1000, model.MBIST_START | 2000) == 2000
    # 1033 becomes 1032, which still lies 32 cycles after edge 1000
    assert model.mbist_first_cycle(1000, model.MBIST_START | 1033) == 1032
    assert model.mbist_first_cycle(1001, model.MBIST_START | 1033) == 1032 + 65536


def test_start_acceptance():
    start = model.MBIST_START | 0x1234
    assert model.mbist_accepts(start, running=False, armed=False, pending=False)
    assert not model.mbist_accepts(0x1234, running=False, armed=False, pending=False)
    assert not model.mbist_accepts(start, running=True, armed=False, pending=False)
    assert not model.mbist_accepts(start, running=False, armed=True, pending=False)
    assert not model.mbist_accepts(start, running=False, armed=False, pending=True)
    # a trigger 24 or 32 cycles before the write reaches clk_acq, then 33
    assert not model.mbist_accepts(start, running=False, armed=False, pending=False, since=24)
    assert not model.mbist_accepts(start, running=False, armed=False, pending=False, since=32)
    assert model.mbist_accepts(start, running=False, armed=False, pending=False, since=33)


def test_status_values():
    assert model.mbist_status() == 0
    assert model.mbist_status(running=True) == 0x00000001
    assert model.MemoryTest(100, 400).status() == 0x00000002
    assert model.MemoryTest(100, 400).status(running=True) == 0x00000001
    faults = [model.Fault(model.feeder_macro(2, 3), model.FAULT_STUCK_1, 4, 5)]
    # macro 3 of feeder 2 is bit 4 + 11
    assert model.MemoryTest(100, 400, faults).status() == 0x2 | 1 << 15
    assert model.MemoryTest(100, 400, faults).status(aborted=True) == 0x4 | 1 << 15


def test_reg_reset_outcome():
    # A clk_reg reset that falls just after edge E - 3 aborts the test, and
    # one just after E - 2 or E - 1 leaves it done.
    assert model.reg_reset_aborts(3)
    assert not model.reg_reset_aborts(2)
    assert not model.reg_reset_aborts(1)
    assert model.reg_reset_aborts(1800)


def test_words_before_the_test_edge_not_valid():
    # From c = 2000 on, words sampled before edge 3410 are not valid. At
    # deskew 0 the word of cycle 1999 (edge 1992) is still valid, cycles 2000
    # to 3416 are not, and cycle 3417 (edge 3410) is valid again.
    samples = [flat(5)] * 4000
    words = feeder(samples, {}, 4100, tests=[2000])
    assert words[1999][0] == 1
    assert all(words[cycle][0] == 0 for cycle in range(2000, 2000 + 1409 + L + 1))
    assert words[2000 + 1410 + L][0] == 1
    assert words[2000 + 1410 + L] == (1, samples[3410][1])


def test_stale_words_follow_the_deskew():
    # At deskew 20 cycles c to c + 1,409 + L + 20 are not valid.
    samples = [flat(5)] * 4000
    words = feeder(samples, {0: 20}, 4100, tests=[model.MemoryTest(1500, 2000)])
    assert words[1999][0] == 1
    assert all(words[cycle][0] == 0 for cycle in range(2000, 2000 + 1409 + L + 20 + 1))
    assert words[2000 + 1410 + L + 20][0] == 1


def test_test_keeps_the_blanking_count():
    # A deskew increase by 10 after the test blanks the same ten cycles as
    # without a test.
    samples = [flat(5)] * 6000
    alone = feeder(samples, {0: 3, 5000: 13}, 6100)
    tested = feeder(samples, {0: 3, 5000: 13}, 6100, tests=[2000])
    assert [word[0] for word in alone[4000:]] == [word[0] for word in tested[4000:]]
    assert all(tested[cycle][0] == 0 for cycle in range(5000, 5010))
    assert tested[5010][0] == 1


def test_channel_restarts_after_the_test():
    # S rises before the test on a sample above upper, and the channel then
    # rests between the thresholds. After the test the first valid word is
    # a restart, which loads S = 0 from its first sample.
    settings = ChannelConfig(lower=-40, upper=40)
    samples = [flat(0)] * 3000
    samples[100] = flat(90)
    test = model.MemoryTest(150, 200)
    result = block([samples], [Command(0, apply=True, config=config([settings]))], cycles=2000)
    assert result.bundles[0][1500].state_prev == 1
    result = simulate([samples] + [[flat(0)] * 3000] * 3, [Command(0, apply=True, config=config([settings]))],
                      n=N_WORKED, cycles=2000, tests=[test])
    restart = 200 + 1410 + L
    assert result.bundles[0][restart - 1].valid == 0
    assert result.bundles[0][restart - 1].state_prev == 1
    assert (result.bundles[0][restart].restart, result.bundles[0][restart].state_prev) == (1, 0)


def test_log_emptied_at_the_start():
    # Pulses at edges 10, 30, 1700 and 1720 trigger, the engine stopped
    # from cycle 100 to 1600. A test accepted at 150 from cycle 200 empties
    # the log, and its words end with edge 1609.
    settings = ChannelConfig(lower=-40, upper=40, qualify=4, width_min=0, width_max=WIDE)
    samples = [flat(-90)] * 1800
    for edge in (10, 30, 1700, 1720):
        samples[edge] = word(-90, 90, 90, -90)
    commands = [Command(0, apply=True, arm=True, config=config([settings], continuous=True)),
                Command(100, stop=True), Command(1600, arm=True)]
    result = block([samples], commands)
    assert [record & 0xFFFF for record in result.log] == [L + 10, L + 30, L + 1700, L + 1720]
    result = simulate([samples] + [[flat(-90)] * len(samples)] * 3, commands, n=N_WORKED,
                      tests=[model.MemoryTest(reached=150, first=200)])
    assert [record & 0xFFFF for record in result.log] == [L + 1700, L + 1720]
    assert len(result.triggers) == 4


def test_holdoff_runs_through_a_test():
    # The trigger of cycle 17 holds off cycles 18 to 3017 with H = 3000. The
    # engine is stopped on 100 and a test accepted at 150 runs from cycle
    # 200. An ARM on 1700 leaves the events of 1757 and 3017 held off, and
    # 3018 triggers. The log holds that trigger alone.
    settings = ChannelConfig(lower=-40, upper=40, qualify=4, width_min=0, width_max=WIDE)
    samples = [flat(-90)] * 3100
    for edge in (10, 1750, 3010, 3011):
        samples[edge] = word(-90, 90, 90, -90)
    commands = [Command(0, apply=True, arm=True, config=config([settings], continuous=True, holdoff=3000)),
                Command(100, stop=True), Command(1700, arm=True)]
    result = simulate([samples] + [[flat(-90)] * len(samples)] * 3, commands, n=N_WORKED,
                      tests=[model.MemoryTest(reached=150, first=200)])
    assert cycles_of(result.triggers) == [17, 3018]
    assert cycles_of(result.held) == [1757, 3017]
    assert result.log == [result.triggers[1].record()]


def test_register_port_during_a_test():
    records = [0x1111_2222_3333_4444, 0x5555_6666_7777_8888]
    port = model.RegisterPort()
    port.logged(2)
    assert port.read_log(0x1000, records) == 0
    assert port.read_count() == 2
    assert port.read_log(0x1001, records) == 0x1111_2222

    # A start that is not accepted still sets the copy to 0. MBIST_STATUS
    # is a clk_acq access and loads it again.
    port.start(accepted=False)
    assert port.read_log(0x1000, records) == 0
    port.access()
    assert port.read_log(0x1002, records) == 0x7777_8888
    port.start(accepted=False)
    assert port.read_count() == 2

    # an accepted one empties the log, which LOG_CLEAR leaves empty
    port.start(accepted=True)
    assert port.read_count() == 0
    port.clear()
    assert port.read_count() == 0
    assert port.read_log(0x1000, records) == 0
    port.end()
    port.logged(1)
    assert port.read_count() == 1


def test_commands_ignored_during_a_test():
    tests = [model.MemoryTest(1000, 1400)]
    assert not model.command_ignored(999, tests, [9200])
    assert model.command_ignored(1000, tests, [9200])
    assert model.command_ignored(9199, tests, [9200])
    assert not model.command_ignored(9200, tests, [9200])


def fails_of(kind, macro, address=9, other=30):
    return model.memory_test_fails([model.Fault(macro, kind, address, other)])


def test_every_fault_found_in_its_macro():
    # Each fault of a feeder macro and of a log macro sets exactly its bit.
    kinds = (model.FAULT_STUCK_0, model.FAULT_STUCK_1, model.FAULT_NO_RISE, model.FAULT_NO_FALL,
             model.FAULT_ALIAS_A, model.FAULT_COUPLING)
    for macro in (0, 9, model.LOG_LOW, model.LOG_HIGH):
        for kind in kinds:
            assert fails_of(kind, macro) == 1 << macro
    assert fails_of(model.FAULT_ALIAS_B, model.LOG_LOW, 8, 0) == 1 << model.LOG_LOW
    assert fails_of(model.FAULT_ALIAS_A, 4, 40, 9) == 1 << 4
    # a fault in a cell that March C- reads last, and at either content before
    faults = [model.Fault(5, model.FAULT_NO_FALL, 63, 63)]
    assert model.memory_test_fails(faults, fill=0) == model.memory_test_fails(faults, fill=-1) == 1 << 5


def test_coupling_needs_the_checkerboard():
    # Writing 1 over 0 raises every bit of a solid word, so bit j + 1 is
    # written 1 anyway. The checkerboard raises bit j while bit j + 1 falls.
    memory = model.FaultyMemory(64, 64, [model.Fault(0, model.FAULT_COUPLING, 21, 10)])
    assert not model.march_c_minus(memory, checkerboard=False)
    assert model.march_c_minus(memory, checkerboard=True)


def test_port_b_alias_needs_the_address_words():
    # With B_ADDR[3] stuck at 0, word 0x08 reads word 0x00 through port B.
    # March C- runs through port A and does not see it, the address words do.
    memory = model.FaultyMemory(256, 32, [model.Fault(model.LOG_LOW, model.FAULT_ALIAS_B, 8, 0)])
    assert not model.march_c_minus(memory, checkerboard=False)
    assert not model.march_c_minus(memory, checkerboard=True)
    assert model.log_passes(memory)


# -----------------------------------------------------------------------------
# Properties on random words
# -----------------------------------------------------------------------------

def random_words(generator, count):
    return [(1, [generator.randint(-128, 127) for _ in range(16)]) for _ in range(count)]


def test_crossing_rule_matches_sample_rule():
    # For upper >= lower and unbroken valid words, S after interval l must equal
    # the sample rule applied to the interval's second sample.
    import random
    generator = random.Random(7)
    for _ in range(20):
        lower = generator.randint(-128, 127)
        upper = generator.randint(lower, 127)
        words = random_words(generator, 40)
        bundles = tile(words, ChannelConfig(lower=lower, upper=upper))
        state = 1 if words[0][1][0] > upper else 0
        for cycle, bundle in enumerate(bundles):
            following = words[cycle][1][1:] + [words[cycle + 1][1][0]]
            for lane, x in enumerate(following):
                if x > upper:
                    state = 1
                elif x <= lower:
                    state = 0
                assert (bundle.state >> lane) & 1 == state
            assert all(0 <= frac <= 31 for frac in bundle.frac)


def test_block_and_tile_agree():
    # A tile fed with the words that simulate() delivers, the same marks and
    # the same applied values gives the same bundles.
    import random
    generator = random.Random(11)
    first = config([ChannelConfig(lower=-20, upper=20, qualify=15, runt_min=0, runt_max=5000,
                                  width_min=40, width_max=9000, deskew=3)])
    second = config([ChannelConfig(lower=-40, upper=10, qualify=5, runt_min=100, runt_max=WIDE,
                                   width_min=0, width_max=WIDE, deskew=1)])
    commands = [Command(0, apply=True, config=first), Command(30, arm=True),
                Command(60, apply=True, config=second), Command(61, stop=True)]
    result = block([random_words(generator, 100)], commands)
    marks = {0: CMD_APPLY, 30: CMD_ARM, 60: CMD_APPLY, 61: 4}
    configs = {0: first.channels[0], 60: second.channels[0]}
    bundles = simulate_tile(result.words[0], marks, configs, n=N_WORKED, flush=True)
    assert bundles == result.bundles[0]
