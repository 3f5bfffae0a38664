diff -ruN -x __pycache__ -x '*.pyc' pristine/model/gen_cases.py work/model/gen_cases.py
--- pristine/model/gen_cases.py	2026-12-21 10:37:12.061956659 +0000
+++ work/model/gen_cases.py	2026-12-21 11:10:58.303611358 +0000
@@ -87,6 +87,7 @@
 LOG_CLEAR = 0x000A
 MBIST_CTRL = 0x000B
 MBIST_STATUS = 0x000C
+HOLDOFF = 0x000D
 LOG = 0x1000
 ID_VALUE = 0x42575447
 
@@ -185,6 +186,7 @@
         PATTERN_TABLE: config.merge.table & 0xFFFF,
         PATTERN_MIN: config.merge.pattern_min & 0xFFFFFFFF,
         PATTERN_MAX: config.merge.pattern_max & 0xFFFFFFFF,
+        HOLDOFF: config.merge.holdoff & 0xFFFFFFFF,
     }
     for channel, settings in enumerate(config.channels):
         base = channel_base(channel)
@@ -200,6 +202,9 @@
 
 SHADOWS = set(config_registers(Config()))
 
+# The reset cases of release 1.2 read back its shadows alone
+RELEASE_SHADOWS = SHADOWS - {HOLDOFF}
+
 
 def make_config(channels=None, **merge):
     config = Config()
@@ -2584,7 +2589,7 @@
     waiting = channel_base(2) + THRESHOLD
     case.new_segment(ACQ_RESET_WAITING, 10, waiting, 0x2A10, wait=cut)
     script = case.script
-    for addr in sorted(SHADOWS):
+    for addr in sorted(RELEASE_SHADOWS):
         script.read(addr, 0x2A10 if addr == waiting else 0)
     for addr in (STATUS, LOG_COUNT, 0x1000):
         script.read(addr, 0)
@@ -2612,7 +2617,7 @@
     for addr, value in ((LOG_COUNT, 0), (MODE, 0), (channel_base(1) + WIDTH_MIN, 0), (ID, ID_VALUE),
                         (0x1000, 0), (0x1001, 0)):
         script.read(addr, value)
-    for addr in sorted(SHADOWS):
+    for addr in sorted(RELEASE_SHADOWS):
         script.read(addr, 0)
     script.timebase()
     config = busy_config()
@@ -2700,7 +2705,7 @@
     config2.channels[3].width_min = 150
     script.command(apply=True, config=config2)
     script.timebase()
-    for addr in sorted(SHADOWS):
+    for addr in sorted(RELEASE_SHADOWS):
         script.read(addr, script.shadow.get(addr, 0))
     end = script.time + 200
     busy_traffic(rng, case.segment, L + 8, end)
@@ -3250,6 +3255,299 @@
     return case
 
 
+# -----------------------------------------------------------------------------
+# holdoff
+# -----------------------------------------------------------------------------
+
+HOLDOFF_LARGEST = (1 << 32) - 1
+
+# A width of channel 1 that spans the end of a holdoff, about 39 cycles
+HOLDOFF_SPAN = 20000
+
+
+def holdoff_config(holdoff, continuous=True):
+    """Channel 0 qualifies pulses of 100 to 300 units, the others are quiet."""
+    settings = [ChannelConfig(lower=-40, upper=40, qualify=POSITIVE_WIDTH, width_min=100, width_max=300)]
+    settings += [ChannelConfig(lower=-40, upper=40) for _ in range(3)]
+    return make_config(settings, continuous=continuous, holdoff=holdoff)
+
+
+def paint_trains(segment, rng, last, trains):
+    """Noise that crosses no threshold up to cycle last, and a pulse of
+    channel 0 in every cycle of each train (first, last), 192 units wide at
+    any lane."""
+    painters = [Painter(segment.streams[k]) for k in range(4)]
+    painters[0].hold(L, last, lambda c, l: rng.randint(-120, -60))
+    for channel in range(1, 4):
+        painters[channel].hold(L, last, lambda c, l: rng.randint(-30, 30))
+    for first, end in trains:
+        for cycle in range(first, end + 1):
+            painters[0].put(cycle, rng.randint(0, 6), [LOW] + [HIGH] * 6 + [LOW])
+
+
+def train_triggers(first, last, holdoffs):
+    """Trigger cycles in continuous mode with an event in every cycle from
+    first to last. holdoffs maps each apply cycle to the H it applies."""
+    cycles = []
+    cycle = first
+    while cycle <= last:
+        cycles.append(cycle)
+        cycle += holdoffs[max(c for c in holdoffs if c <= cycle)] + 1
+    return cycles
+
+
+def expect_cycles(case, first, last, cycles, segment=0):
+    found = [t.cycle for t in case.triggers_of(segment) if first <= t.cycle <= last]
+    if found != list(cycles):
+        raise ValueError(f"{case.name}: triggers {found[:8]} in cycles {first} to {last}, "
+                         f"expected {list(cycles)[:8]}")
+
+
+def expect_held(case, cycles, segment=0):
+    """Events held off on each of the cycles, which the case relies on."""
+    held = {t.cycle for t in case.segments[segment].result.held}
+    missing = [cycle for cycle in cycles if cycle not in held]
+    if missing:
+        raise ValueError(f"{case.name}: no event held off at cycles {missing}")
+
+
+def build_holdoff_burst(n):
+    rng = random.Random(1301)
+    case = TopCase("holdoff_burst", n)
+    script = case.script
+    trains = []
+    holdoffs = {}
+
+    # H = 1, every other cycle of the burst triggers
+    arm = script.command(apply=True, arm=True, config=holdoff_config(1))
+    script.read(HOLDOFF, 1)
+    holdoffs[arm] = 1
+    first = arm + 10
+    trains.append((first, first + 40))
+
+    # H = 255 over two holdoffs, then the log read back
+    config = holdoff_config(255)
+    apply = script.command(max(first + 60, script.earliest(config)), apply=True, config=config)
+    script.read(HOLDOFF, 255)
+    holdoffs[apply] = 255
+    first = apply + 10
+    trains.append((first, first + 2 * 256 + 20))
+    script.wait(first + 2 * 256 + 60)
+    logged = sum(len(train_triggers(start, end, holdoffs)) for start, end in trains)
+    script.log_dump(logged, 0)
+
+    # H = 256, the carry out of the low byte. The log is emptied and read in
+    # the first holdoff, where no trigger can meet the clear. Channel 1's
+    # width starts inside that holdoff and ends at lane 0 of the cycle after
+    # it, ahead of channel 0's event there.
+    config = holdoff_config(256)
+    config.channels[1] = ChannelConfig(lower=-40, upper=40, qualify=POSITIVE_WIDTH, width_min=HOLDOFF_SPAN - 8,
+                                       width_max=HOLDOFF_SPAN + 8)
+    apply = script.command(apply=True, config=config)
+    script.read(HOLDOFF, 256)
+    holdoffs[apply] = 256
+    first = apply + 10
+    trains.append((first, first + 2 * 257 + 20))
+    spanned = first + 257
+    script.write(LOG_CLEAR, 1, wait=first + 40)
+    script.read(LOG_COUNT, 0)
+    script.read(LOG, 0)
+    script.read(LOG + 1, 0)
+    if script.time > first + 256 - 40:
+        raise ValueError("holdoff_burst: the clear runs past the holdoff")
+    script.wait(first + 2 * 257 + 60)
+    script.log_dump(2, logged + 1)
+    script.read(HOLDOFF, 256)
+    case.segment.edges = script.time + 100
+
+    paint_trains(case.segment, rng, case.segment.edges, trains)
+    paint_ending(Painter(case.segment.streams[1]), "pw", -40, 40, spanned, 0, 10, HOLDOFF_SPAN)
+    case.finish()
+
+    # intent
+    expected = []
+    for start, end in trains:
+        expected += train_triggers(start, end, holdoffs)
+    expect_cycles(case, 0, case.segment.edges, expected)
+    expect_trigger(case, spanned, channel=1, kind=model.KIND_WIDTH, lane=0, frac=10)
+    if spanned - HOLDOFF_SPAN // 512 > first + 256:
+        raise ValueError("holdoff_burst: channel 1's width starts after the holdoff")
+    for start, end in trains[1:]:
+        holdoff = holdoffs[max(c for c in holdoffs if c <= start)]
+        expect_held(case, [start + 1, start + holdoff, start + holdoff + 1 + holdoff])
+    return case
+
+
+def build_holdoff_arm(n):
+    rng = random.Random(1302)
+    case = TopCase("holdoff_arm", n)
+    script = case.script
+    holdoff = 300
+
+    # Single mode. The first trigger disarms, and an ARM inside its holdoff
+    # leaves the engine armed through the held-off events.
+    arm = script.command(apply=True, arm=True, config=holdoff_config(holdoff, continuous=False))
+    script.read(HOLDOFF, holdoff)
+    first = arm + 10
+    inside = script.command(max(first + 100, script.earliest()), arm=True)
+    script.read(STATUS, 0b001, 0b011, wait=inside + 60)
+    if script.time > first + holdoff - 20:
+        raise ValueError("holdoff_arm: the STATUS read runs past the holdoff")
+    second = first + holdoff + 1
+    script.read(STATUS, 0b000, 0b011, wait=second + 40)
+
+    # an ARM on the first cycle after the next holdoff, and one on its last
+    after = script.command(second + holdoff + 1, arm=True)
+    last = script.command(after + holdoff, arm=True)
+    fourth = after + holdoff + 1
+    trains = [(first, fourth + 20)]
+
+    # The largest H from a trigger in continuous mode, with a STOP and an
+    # ARM inside the holdoff
+    maximum = holdoff_config(HOLDOFF_LARGEST)
+    start = script.command(max(fourth + holdoff + 20, script.earliest(maximum)), apply=True, arm=True,
+                           config=maximum)
+    script.read(HOLDOFF, HOLDOFF_LARGEST)
+    top = start + 10
+    stop = script.command(max(top + 100, script.earliest()), stop=True)
+    rearm = script.command(arm=True)
+    script.read(STATUS, 0b001, 0b011, wait=rearm + 40)
+    script.wait(rearm + 200)
+    trains.append((top, rearm + 200))
+    script.log_dump(5, 0)
+    script.read(STATUS, 0b001, 0b011)
+    case.segment.edges = script.time + 100
+
+    paint_trains(case.segment, rng, case.segment.edges, trains)
+    case.finish()
+
+    # intent
+    expect_cycles(case, 0, case.segment.edges, [first, second, after, fourth, top])
+    expect_held(case, list(range(inside, first + holdoff + 1)) + [last])
+    expect_held(case, [top + 1, stop - 1, rearm, rearm + 199])
+    result = case.segment.result
+    if any(result.armed_after[cycle] for cycle in (first, second, after, fourth)) or \
+            not all(result.armed_after[cycle] for cycle in range(inside, second)):
+        raise ValueError("holdoff_arm: armed state")
+    return case
+
+
+def build_holdoff_apply(n):
+    rng = random.Random(1303)
+    case = TopCase("holdoff_apply", n)
+    script = case.script
+    holdoffs = {}
+
+    def apply(cycle, holdoff, highest=None):
+        config = holdoff_config(holdoff)
+        cycle = max(cycle, script.earliest(config))
+        if highest is not None and cycle > highest:
+            raise ValueError(f"holdoff_apply: apply of H = {holdoff} at {cycle}, after {highest}")
+        script.command(cycle, apply=True, arm=not holdoffs, config=config)
+        holdoffs[cycle] = holdoff
+        return cycle
+
+    def after(cycle, every, offset, holdoff):
+        """The first trigger of a train from cycle, spaced every cycles, that
+        leaves time for an apply of holdoff offset cycles after it."""
+        earliest = script.earliest(holdoff_config(holdoff)) - offset
+        return cycle + every * max(0, -(-(earliest - cycle) // every))
+
+    # H = 200 lowered to 20 in mid-holdoff, which keeps its 200
+    arm = apply(0, 200)
+    script.read(HOLDOFF, 200)
+    first = arm + 10
+    lowered = apply(first + 100, 20, highest=first + 200)
+    script.read(HOLDOFF, 20)
+
+    # H = 20 raised to 150, five cycles into a holdoff of 20
+    raised_in = after(first + 201, 21, 5, 150)
+    apply(raised_in + 5, 150, highest=raised_in + 5)
+    script.read(HOLDOFF, 150)
+
+    # An apply on the cycle of a trigger, which takes the new H of 60
+    own = after(raised_in + 21, 151, 0, 60)
+    apply(own, 60, highest=own)
+    script.read(HOLDOFF, 60)
+
+    # An apply of H = 90 in mid-holdoff with a HOLDOFF write taken after its
+    # edge. The write reads back at once and waits for the next apply.
+    late_in = after(own, 61, 30, 90)
+    late = apply(late_in + 30, 90, highest=late_in + 30)
+    script.late_write(HOLDOFF, 35, late)
+    script.read(HOLDOFF, 35)
+    next_in = after(late_in + 61, 91, 10, 35)
+    apply(next_in + 10, 35, highest=next_in + 10)
+    script.read(HOLDOFF, 35)
+
+    # The largest H, then H = 0 applied inside its holdoff, which runs on
+    largest = apply(next_in + 91 + 36 * 3, HOLDOFF_LARGEST)
+    script.read(HOLDOFF, HOLDOFF_LARGEST)
+    loaded = max(c for c in train_triggers(first, largest + 36, holdoffs) if c <= largest + 35)
+    zero = apply(loaded + 50, 0)
+    script.read(HOLDOFF, 0)
+    end = zero + 200
+    script.wait(end + 40)
+    script.read(STATUS, 0b001, 0b011)
+    case.segment.edges = script.time + 100
+
+    paint_trains(case.segment, rng, case.segment.edges, [(first, end)])
+    case.finish()
+
+    # intent
+    expected = train_triggers(first, end, holdoffs)
+    expect_cycles(case, 0, case.segment.edges, expected)
+    if first + 201 not in expected or lowered >= first + 201 or expected[-1] != loaded:
+        raise ValueError("holdoff_apply: holdoffs do not span the applies")
+    expect_held(case, [first + 200, raised_in + 20, own + 60, late_in + 60, late_in + 61 + 90, loaded + 1, end])
+    return case
+
+
+def build_holdoff_reset(n):
+    rng = random.Random(1304)
+    case = TopCase("holdoff_reset", n)
+    script = case.script
+    holdoff = 1200
+
+    # clk_reg resets in mid-holdoff, each followed by a HOLDOFF read in the
+    # first clk_reg cycle after it
+    arm = script.command(apply=True, arm=True, config=holdoff_config(holdoff))
+    script.read(HOLDOFF, holdoff)
+    first = arm + 10
+    script.reg_reset(HOLDOFF, 0, holdoff, 3, wait=first + 100, read=True)
+    script.reg_reset(MODE, holdoff, 1, 2, read=True, length=1, other=HOLDOFF)
+    script.read(STATUS, 0b001, 0b011)
+    second = first + holdoff + 1
+    if script.time > second - 100:
+        raise ValueError("holdoff_reset: clk_reg resets run past the holdoff")
+
+    # A clk_acq reset 200 cycles into the holdoff of the second trigger. Its
+    # remainder would cover every event of the next segment.
+    cut = second + 200
+    paint_trains(case.segment, rng, cut + 100, [(first, cut + 60)])
+    case.new_segment(ACQ_RESET_DURING | ACQ_RESET_AFTER, 6, HOLDOFF, 0, 0, wait=cut)
+    script = case.script
+    for addr in (STATUS, LOG_COUNT, MODE):
+        script.read(addr, 0)
+    arm = script.command(apply=True, arm=True, config=holdoff_config(0))
+    script.read(HOLDOFF, 0)
+    events = (arm + 1, arm + 60)
+    script.wait(events[1] + 40)
+    script.log_dump(60, 0, 4)
+    case.segment.edges = script.time + 100
+    if events[1] >= second + holdoff - cut:
+        raise ValueError("holdoff_reset: events after the reset outlast the old holdoff")
+
+    paint_trains(case.segment, rng, case.segment.edges, [events])
+    case.finish()
+
+    # intent
+    expect_cycles(case, 0, cut, [first, second])
+    expect_held(case, [first + 1, first + holdoff, second + 1, cut])
+    expect_cycles(case, 0, case.segments[1].edges, list(range(events[0], events[1] + 1)), segment=1)
+    return case
+
+
 # =============================================================================
 # Tile cases
 # =============================================================================
@@ -4117,6 +4415,10 @@
     "random": build_random,
     "mbist": build_mbist,
     "mbist_reset": build_mbist_reset,
+    "holdoff_burst": build_holdoff_burst,
+    "holdoff_arm": build_holdoff_arm,
+    "holdoff_apply": build_holdoff_apply,
+    "holdoff_reset": build_holdoff_reset,
 }
 
 TILE_RUNS = {
diff -ruN -x __pycache__ -x '*.pyc' pristine/model/trg_model.py work/model/trg_model.py
--- pristine/model/trg_model.py	2026-12-21 10:37:12.062166803 +0000
+++ work/model/trg_model.py	2026-12-21 10:40:27.892103805 +0000
@@ -48,12 +48,14 @@
 
 @dataclass
 class MergeConfig:
-    """Applied settings of the merge (MODE, PATTERN_TABLE, PATTERN_MIN/MAX)."""
+    """Applied settings of the merge (MODE, PATTERN_TABLE, PATTERN_MIN/MAX,
+    HOLDOFF)."""
     continuous: bool = False
     pattern_enable: bool = False
     table: int = 0
     pattern_min: int = 0
     pattern_max: int = 0
+    holdoff: int = 0
 
 
 @dataclass
@@ -145,7 +147,8 @@
     channel k's feeder delivers on cycle c, and pattern[c] the merge's
     qualified pattern event of cycle c as (lane, frac) or None, armed or not.
     armed_after[c] is the engine's armed state at the end of cycle c, and
-    log holds the records from the last accepted memory test on.
+    log holds the records from the last accepted memory test on. held lists
+    the events that would have triggered but for a holdoff, as Trigger.
     """
     bundles: list
     triggers: list
@@ -154,6 +157,7 @@
     words: list = field(default_factory=list)
     pattern: list = field(default_factory=list)
     armed_after: list = field(default_factory=list)
+    held: list = field(default_factory=list)
 
 
 # -----------------------------------------------------------------------------
@@ -192,7 +196,8 @@
         pattern_enable=bool(config.pattern_enable),
         table=config.table & 0xFFFF,
         pattern_min=config.pattern_min & 0xFFFFFFFF,
-        pattern_max=config.pattern_max & 0xFFFFFFFF)
+        pattern_max=config.pattern_max & 0xFFFFFFFF,
+        holdoff=config.holdoff & 0xFFFFFFFF)
 
 
 def _config(config):
@@ -471,11 +476,15 @@
 # -----------------------------------------------------------------------------
 
 class MergeModel:
-    """Pattern, arm state and trigger selection, stepped one cycle at a time."""
+    """Pattern, arm state, trigger selection and holdoff, stepped one cycle
+    at a time. holdoff_last is the last cycle whose events the holdoff keeps
+    from triggering, and held the event that it kept in the last step."""
 
     def __init__(self):
         self.armed = False
         self.pattern_start = None
+        self.holdoff_last = -1
+        self.held = None
 
     def pattern_step(self, cycle, bundles, cmd, config):
         """The earliest qualified pattern event of the cycle as (lane, frac)."""
@@ -525,6 +534,7 @@
 
     def step(self, cycle, bundles, cmd, config):
         """Returns (trigger or None, pattern event or None) of the cycle."""
+        self.held = None
 
         # arm and stop
         if cmd & CMD_ARM:
@@ -553,6 +563,14 @@
             kind = KIND_RUNT if bundle.qual_kind < QUAL_POSITIVE_WIDTH else KIND_WIDTH
             trigger = Trigger(cycle, lane, frac, kind, source, bundle.overrun)
 
+        # A held-off event leaves the engine armed in single mode. The
+        # holdoff takes the H applied on the trigger's own cycle, so an apply
+        # during a holdoff leaves its end where it was.
+        if cycle <= self.holdoff_last:
+            self.held = trigger
+            return None, pattern_event
+        self.holdoff_last = cycle + config.holdoff
+
         if not config.continuous:
             self.armed = False
         return trigger, pattern_event
@@ -625,6 +643,7 @@
     triggers = []
     patterns = []
     armed_after = []
+    held = []
     for cycle in range(cycles):
         if cycle in applied:
             current = applied[cycle]
@@ -641,6 +660,8 @@
         armed_after.append(merge.armed)
         if trigger is not None:
             triggers.append(trigger)
+        if merge.held is not None:
+            held.append(merge.held)
 
     # An accepted start empties the log. No trigger comes while a test waits
     # or runs, so the log holds the triggers after the last start.
@@ -648,7 +669,8 @@
     logged = [trigger for trigger in triggers if trigger.cycle > cleared]
     log = [trigger.record() for trigger in logged[:LOG_DEPTH]]
     return Result(bundles=bundles, triggers=triggers, log=log, armed=merge.armed,
-                  words=[channel[:cycles] for channel in words], pattern=patterns, armed_after=armed_after)
+                  words=[channel[:cycles] for channel in words], pattern=patterns, armed_after=armed_after,
+                  held=held)
 
 
 # -----------------------------------------------------------------------------
--- pristine/tests/test_model.py	2026-12-21 10:37:12.085739822 +0000
+++ work/tests/test_model.py	2026-12-21 10:41:02.685589239 +0000
@@ -513,6 +513,129 @@
 
 
 # -----------------------------------------------------------------------------
+# Holdoff
+# -----------------------------------------------------------------------------
+
+def runts(count, before=2):
+    """A runt ending at (c, 2, 20) in each of count cycles from cycle 7 + before."""
+    return [flat(0)] * before + [RUNT] * count + [flat(0)]
+
+
+def holdoff_config(holdoff, continuous=True):
+    return config([RUNT_CFG], continuous=continuous, holdoff=holdoff)
+
+
+def cycles_of(events):
+    return [event.cycle for event in events]
+
+
+def test_holdoff_zero_is_release():
+    # H = 0 gives a trigger in every armed cycle, as test_continuous_stop_and_arm_over_stop
+    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config(0))])
+    assert cycles_of(result.triggers) == [9, 10, 11, 12, 13, 14]
+    assert result.held == []
+
+    # H is 32 bits wide, so 2^32 is applied as 0 and 2^32 + 3 as 3
+    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config(1 << 32))])
+    assert cycles_of(result.triggers) == [9, 10, 11, 12, 13, 14]
+    result = block([runts(6)], [Command(0, apply=True, arm=True, config=holdoff_config((1 << 32) + 3))])
+    assert cycles_of(result.triggers) == [9, 13]
+
+
+def test_holdoff_one():
+    # The trigger of cycle c holds off cycle c + 1 alone.
+    result = block([runts(7)], [Command(0, apply=True, arm=True, config=holdoff_config(1))])
+    assert cycles_of(result.triggers) == [9, 11, 13, 15]
+    assert cycles_of(result.held) == [10, 12, 14]
+    assert result.log == [trigger.record() for trigger in result.triggers]
+
+
+def test_holdoff_255_and_256():
+    # Cycle c + H is the last held off and c + H + 1 triggers, across the
+    # carry out of the low byte at 256.
+    for holdoff in (255, 256):
+        result = block([runts(2 * holdoff + 4)], [Command(0, apply=True, arm=True, config=holdoff_config(holdoff))])
+        assert cycles_of(result.triggers) == [9, 9 + holdoff + 1, 9 + 2 * (holdoff + 1)]
+        assert cycles_of(result.held)[:2] == [10, 11]
+        assert 9 + holdoff in cycles_of(result.held)
+        assert len(result.log) == 3
+
+
+def test_holdoff_largest():
+    # H = 2^32 - 1 holds off every later event of a run.
+    result = block([runts(300)], [Command(0, apply=True, arm=True, config=holdoff_config(WIDE))])
+    assert cycles_of(result.triggers) == [9]
+    assert len(result.held) == 299
+    assert result.armed is True
+
+
+def test_holdoff_counts_cycles_without_samples():
+    # Runts in cycles 9 to 11 and from 17, no samples in cycles 12 to 16. With
+    # H = 8 the holdoff of cycle 9 ends after cycle 17, and cycle 18 triggers.
+    # Counting valid cycles only would hold off up to cycle 22.
+    channel0 = [flat(0)] * 2 + [RUNT] * 3 + [INVALID] * 5 + [RUNT] * 8 + [flat(0)]
+    result = block([channel0], [Command(0, apply=True, arm=True, config=holdoff_config(8))])
+    assert result.bundles[0][17].restart == 1 and result.bundles[0][17].qual_valid == 1
+    assert cycles_of(result.triggers) == [9, 18]
+    assert cycles_of(result.held) == [10, 11, 17] + list(range(19, 25))
+
+
+def test_holdoff_single_mode():
+    # H = 4 in single mode. The trigger of cycle 9 disarms and holds off
+    # cycles 10 to 13. An ARM on 11 arms the engine, the held-off events of
+    # 11 to 13 leave it armed, and cycle 14 triggers. An ARM on 19, the first
+    # cycle after the next holdoff, triggers at once.
+    commands = [Command(0, apply=True, config=holdoff_config(4, continuous=False)), Command(9, arm=True),
+                Command(11, arm=True), Command(19, arm=True)]
+    result = block([runts(14)], commands)
+    assert cycles_of(result.triggers) == [9, 14, 19]
+    assert cycles_of(result.held) == [11, 12, 13]
+    assert result.armed_after[10] is False
+    assert all(result.armed_after[cycle] for cycle in (11, 12, 13))
+    assert result.armed_after[14] is False and result.armed_after[18] is False
+    assert result.armed is False
+
+    # An ARM on the last held-off cycle arms, and the next cycle triggers.
+    commands = [Command(0, apply=True, config=holdoff_config(4, continuous=False)), Command(9, arm=True),
+                Command(13, arm=True)]
+    result = block([runts(14)], commands)
+    assert cycles_of(result.triggers) == [9, 14]
+    assert cycles_of(result.held) == [13]
+
+
+def test_holdoff_apply_changes_h():
+    # H = 10 from cycle 0. An APPLY on 14 sets H = 2 during the holdoff of
+    # cycle 9, which still ends after cycle 19. Cycles 20, 23 and 26 then
+    # trigger with H = 2. An APPLY on 27 sets H = 10 during the holdoff of
+    # 26, which ends after 28, and the trigger of 29 holds off to 39.
+    commands = [Command(0, apply=True, arm=True, config=holdoff_config(10)),
+                Command(14, apply=True, config=holdoff_config(2)),
+                Command(27, apply=True, config=holdoff_config(10))]
+    result = block([runts(38)], commands)
+    assert cycles_of(result.triggers) == [9, 20, 23, 26, 29, 40]
+
+
+def test_holdoff_runs_through_stop_and_arm():
+    # H = 6. STOP on 11 and ARM on 13 leave the holdoff of cycle 9 running
+    # up to 15, so 16 is the next trigger.
+    commands = [Command(0, apply=True, arm=True, config=holdoff_config(6)), Command(11, stop=True),
+                Command(13, arm=True)]
+    result = block([runts(10)], commands)
+    assert cycles_of(result.triggers) == [9, 16]
+    assert cycles_of(result.held) == [10, 13, 14, 15, 17, 18]
+
+
+def test_holdoff_keeps_measurements():
+    # Channel 0 triggers on cycle 9 with H = 3. Channel 1's runt starts at
+    # (12, 15, 11), inside the holdoff, and ends at (13, 0, 20), after it.
+    channel0 = [flat(0), flat(0), RUNT, flat(0), flat(0), flat(0), flat(0), flat(0)]
+    channel1 = [flat(0)] * 6 + [word(30, 0), flat(0)]
+    cfg = config([RUNT_CFG, RUNT_CFG], continuous=True, holdoff=3)
+    result = block([channel0, channel1], [Command(0, apply=True, arm=True, config=cfg)])
+    assert result.triggers == [Trigger(9, 2, 20, 0, 0, 0), Trigger(13, 0, 20, 0, 1, 0)]
+
+
+# -----------------------------------------------------------------------------
 # Feeder and deskew
 # -----------------------------------------------------------------------------
 
