diff -ru a/model/eqc_model.py b/model/eqc_model.py
--- a/model/eqc_model.py
+++ b/model/eqc_model.py
@@ -14,7 +14,7 @@
 DECISION = 64
 PRBS_PERIOD = 32767
 PRBS_RESET = 0x7FFF
-ID_VALUE = 0x45514301
+ID_VALUE = 0x45514302
 
 CTRL = 0x00
 MU = 0x01
@@ -29,11 +29,22 @@
 SYMBOL_ERRORS = 0x0A
 WINDOW_COUNT = 0x0B
 ID = 0x0C
+TRAIN_EXIT = 0x0D
 
 # a register access is carried out between these edges after its event edge
 ACCESS_EARLY = 6
 ACCESS_LATE = 22
 
+# block b's frame is launched at edge 6 + 32 b; a write applies from block b + 1 when it is carried
+# out after that launch and at least 5 cycles before the next
+FRAME_LAUNCH = 6
+LAUNCH_MARGIN = 5
+
+# the statistics change 3 edges after the launch of a window's last symbol, and the automatic end of
+# training clears CTRL.TRAIN 8 edges after that
+FIGURES_DELAY = 3
+EXIT_DELAY = 8
+
 # windows and reads closer than this are refused, so every checked read is certain
 READ_MARGIN = 32
 
@@ -221,6 +232,24 @@
     return SAMPLE0_EDGE + 32 * block
 
 
+def carried_out(edge, exact):
+    if exact:
+        return edge, edge
+    return edge + ACCESS_EARLY, edge + ACCESS_LATE
+
+
+def first_block(low):
+    # the first block whose settings an access carried out from edge low can reach
+    return (low - FRAME_LAUNCH - 1) // 32 + 1
+
+
+def applying_block(low, high):
+    block = first_block(low)
+    if high > FRAME_LAUNCH + 32 * block - LAUNCH_MARGIN:
+        raise ValueError(f"write carried out between edges {low} and {high} may meet a frame launch")
+    return block
+
+
 class Core:
     def __init__(self, constants, valid):
         self.mu_min = constants["MU_MIN"]
@@ -256,8 +285,14 @@
         self.window_length = 1 << (4 + self.window_code)
         self.window_power = 0
         self.window_errors = 0
+        self.window_trained = True
         self.windows = []
 
+        # changes of CTRL and TRAIN_EXIT as (first edge, last edge, value), for the automatic end
+        self.changes = {CTRL: [], TRAIN_EXIT: []}
+        self.exits = []
+        self.clears = []
+
         # records
         self.symbols = []
         self.saturation_events = []
@@ -267,22 +302,29 @@
 
     # register writes
 
-    def write(self, edge, address, data):
+    def note(self, edge, address, data, exact=False):
+        if address in self.changes:
+            low, high = carried_out(edge, exact)
+            self.changes[address].append((low, high, self.stored(address, data)))
+
+    def write(self, edge, address, data, exact=False):
         if address == SATURATION:
             self.saturation_clears.append((edge, data & 0xFF))
             return
         if address not in (CTRL, MU, AP_ENABLE, WEIGHT_INIT, TRAIN_SEED, TRAIN_SLIP, STAT_WINDOW):
             return
+        low, high = carried_out(edge, exact)
+
         # a write in the first cycle after reset lands after block 0's frame, like one at T0
-        if edge == 0:
+        if edge == 0 and not exact:
             block = 1
-        elif (edge - SAMPLE0_EDGE) % 32 == 0 and edge > 0:
-            block = (edge - SAMPLE0_EDGE) // 32 + 1
+        elif exact or (edge - SAMPLE0_EDGE) % 32 == 0 and edge > 0:
+            block = applying_block(low, high)
         else:
             raise ValueError(f"configuration write at edge {edge} is not at a block start")
         if block < self.block:
             raise ValueError("write for a block already processed")
-        self.pending.setdefault(block, []).append((address, data))
+        self.pending.setdefault(block, []).append((low, address, data))
 
     def stored(self, address, data):
         if address == CTRL:
@@ -295,12 +337,14 @@
             return (data & 0x7FFF) or PRBS_RESET
         if address == STAT_WINDOW:
             return min(data & 0xF, 11)
+        if address == TRAIN_EXIT:
+            return data & 0xFFFFFFFF
         return 0
 
     def apply_pending(self, block):
         seed = None
         slip = 0
-        for address, data in self.pending.pop(block, []):
+        for _, address, data in sorted(self.pending.pop(block, []), key=lambda entry: entry[0]):
             value = self.stored(address, data)
             if address == CTRL:
                 self.adapt = value & 1
@@ -318,11 +362,13 @@
             elif address == TRAIN_SLIP:
                 slip = (data & 0x1F) - 32 if data & 0x10 else data & 0x1F
             elif address == STAT_WINDOW:
+                # the window in progress is abandoned and never closes
                 self.window_code = value
-                first = 16 * block
-                if first != self.window_start:
-                    raise ValueError(f"STAT_WINDOW write at block {block} would cut a window short")
+                self.window_start = 16 * block
                 self.window_length = 1 << (4 + value)
+                self.window_power = 0
+                self.window_errors = 0
+                self.window_trained = True
 
         # generator position for the first symbol of the block
         if seed is not None:
@@ -333,6 +379,37 @@
         elif slip < 0:
             self.hold += -slip
 
+    # automatic end of training
+
+    def held(self, address, edge):
+        value = {CTRL: 0x3, TRAIN_EXIT: 0}[address]
+        for low, high, data in sorted(self.changes[address]):
+            if high < edge:
+                value = data
+            elif low < edge:
+                raise ValueError(f"register {address:#x} may change in the comparison cycle before edge {edge}")
+        return value
+
+    def compare_exits(self, block):
+        for window in [w for w in self.exits if first_block(w["exit"]) <= block]:
+            self.exits.remove(window)
+            edge = window["exit"]
+            threshold = self.held(TRAIN_EXIT, edge)
+            control = self.held(CTRL, edge)
+            if not (threshold and control & 2 and window["power"] < threshold):
+                continue
+
+            # a write of CTRL carried out at the edge of the clear stands
+            meeting = [(low, high) for low, high, _ in self.changes[CTRL] if low <= edge <= high]
+            if meeting == [(edge, edge)]:
+                continue
+            if meeting:
+                raise ValueError(f"a CTRL write may meet the automatic clear at edge {edge}")
+            target = applying_block(edge, edge)
+            self.changes[CTRL].append((edge, edge, control & 1))
+            self.pending.setdefault(target, []).append((edge, CTRL, control & 1))
+            self.clears.append((edge, target))
+
     # partition gate as far as the outputs see it
 
     def frame_awake(self, aperture, block):
@@ -361,6 +438,7 @@
 
     def step(self, new_real, new_imag, new_valid):
         block = self.block
+        self.compare_exits(block)
         self.apply_pending(block)
         old_real, old_imag, old_valid = self.previous
         new_real = np.where(new_valid, new_real, 0).astype(np.int64)
@@ -421,24 +499,35 @@
         reference_imag = train_imag if self.train else decision_imag
         error_real = reference_real - soft_real
         error_imag = reference_imag - soft_imag
+        powers = tuple(int(np.sum((real - soft_real) ** 2 + (imag - soft_imag) ** 2))
+                       for real, imag in ((train_real, train_imag), (decision_real, decision_imag)))
         wrong = (decision_real != train_real) | (decision_imag != train_imag)
         for k in range(16):
             self.symbols.append((int(soft_real[k]), int(soft_imag[k])))
             self.window_power += int(error_real[k] ** 2 + error_imag[k] ** 2)
             self.window_errors += int(wrong[k])
+            self.window_trained = self.window_trained and bool(self.train)
             symbol = 16 * block + k
             if symbol == self.window_start + self.window_length - 1:
-                self.windows.append({
+                close = symbol_edge(symbol, self.latency)
+                window = {
                     "last": symbol,
-                    "close": symbol_edge(symbol, self.latency),
+                    "close": close,
+                    "change": close + FIGURES_DELAY,
+                    "exit": close + FIGURES_DELAY + EXIT_DELAY,
                     "power": min(self.window_power, 0xFFFFFFFF),
                     "errors": self.window_errors,
                     "count": len(self.windows) + 1,
                     "length": self.window_length,
-                })
+                    "eligible": self.window_trained,
+                }
+                self.windows.append(window)
+                if window["eligible"]:
+                    self.exits.append(window)
                 self.window_start = symbol + 1
                 self.window_power = 0
                 self.window_errors = 0
+                self.window_trained = True
 
         # error transform of an adapted block
         if block % 2 == 0:
@@ -485,6 +574,8 @@
             "any_valid": any_valid,
             "init": init_now,
             "mu": self.mu,
+            "train": self.train,
+            "powers": powers,
         })
         self.block += 1
 
@@ -523,6 +614,17 @@
             raise ValueError(f"read at edge {edge} is too close to a window end")
         return last
 
+    def control_at(self, edge):
+        # a read of CTRL in the cycle of an automatic clear may return either value
+        low, high = carried_out(edge, False)
+        value = 0x3
+        for first, last, data in sorted(self.changes[CTRL]):
+            if last < low:
+                value = data
+            elif first <= high:
+                raise ValueError(f"read of CTRL at edge {edge} may meet a change of it")
+        return value
+
     def saturation_at(self, edge):
         value = 0
         margin = 100
@@ -561,6 +663,8 @@
         return value
 
     def read(self, edge, address, registers):
+        if address == CTRL:
+            return self.control_at(edge)
         if address in registers:
             return registers[address]
         if address in (ERROR_POWER, SYMBOL_ERRORS, WINDOW_COUNT):
@@ -578,33 +682,47 @@
         return 0
 
 
+def is_exact(kind):
+    return kind == "exact write"
+
+
 def run_epoch(constants, samples, valid, blocks, events, master=None):
     core = Core(constants, valid)
-    registers = {CTRL: 0x3, MU: 8, AP_ENABLE: 0xFF, TRAIN_SEED: PRBS_RESET, STAT_WINDOW: 4}
-    timeline = sorted(events, key=lambda event: event[0])
+    registers = {CTRL: 0x3, MU: 8, AP_ENABLE: 0xFF, TRAIN_SEED: PRBS_RESET, STAT_WINDOW: 4,
+                 TRAIN_EXIT: 0}
     log = []
     reads = []
 
+    def order(event):
+        return carried_out(event[0], is_exact(event[3]))[0]
+
+    def admit(added):
+        for edge, address, data, kind in added:
+            if kind != "read":
+                core.note(edge, address, data, is_exact(kind))
+        return list(added)
+
     def take(edge, address, data, kind, in_range):
         log.append((edge, address, data, kind))
         if kind == "read":
             reads.append((edge, address, dict(registers)))
             return
         if in_range or address == SATURATION:
-            core.write(edge, address, data)
+            core.write(edge, address, data, is_exact(kind))
         if address in registers:
             registers[address] = core.stored(address, data)
 
+    timeline = sorted(admit(events), key=order)
     for block in range(blocks):
         if master is not None:
-            timeline += master(core, block, log)
-            timeline.sort(key=lambda event: event[0])
-        limit = block_edge(block) - 32
-        while timeline and timeline[0][0] <= limit:
+            timeline += admit(master(core, block, log))
+            timeline.sort(key=order)
+        while timeline and first_block(order(timeline[0])) <= block:
             take(*timeline.pop(0), True)
         first = 32 * block
         core.step(samples[0][:, first:first + 32], samples[1][:, first:first + 32],
                   valid[:, first:first + 32])
+    core.compare_exits(float("inf"))
     for event in timeline:
         take(*event, False)
     checked = [(edge, address, core.read(edge, address, then)) for edge, address, then in reads]
@@ -684,6 +802,13 @@
     else:
         raise AssertionError("a full-scale transform input was not refused")
 
+    # the automatic end of a window on block b applies from block b + 6
+    latency = package_constants()["SYM_LATENCY"]
+    for block in range(4):
+        edge = symbol_edge(16 * block + 15, latency) + FIGURES_DELAY + EXIT_DELAY
+        if applying_block(edge, edge) != block + 6:
+            raise AssertionError(f"the automatic end of a window on block {block} misses block {block + 6}")
+
     # bit order of the training sequence
     first = [int(b) for b in PRBS_BITS[:20]]
     if first[:14] != [0] * 14 or PRBS_BITS[14] != 1:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,7 +6,7 @@
 import channel
 import eqc_model as model
 from eqc_model import (AP_ENABLE, CTRL, ERROR_POWER, ID, MU, SATURATION, STAT_WINDOW, STATUS,
-                       SYMBOL_ERRORS, TRAIN_SEED, TRAIN_SLIP, WEIGHT_INIT, WINDOW_COUNT,
+                       SYMBOL_ERRORS, TRAIN_EXIT, TRAIN_SEED, TRAIN_SLIP, WEIGHT_INIT, WINDOW_COUNT,
                        block_edge, symbol_edge)
 
 CASES = os.path.join(model.ROOT, "tests", "cases")
@@ -22,7 +22,14 @@
 OP_PORT_RESET = 0x02
 OP_WRITE = 0x10
 OP_READ = 0x11
+OP_WRITE_EXACT = 0x12
 OP_END = 0xFF
+OPERATIONS = {"write": OP_WRITE, "read": OP_READ, "exact write": OP_WRITE_EXACT}
+KINDS = {op: kind for kind, op in OPERATIONS.items()}
+
+# The testbench's reg_clk period in clk cycles. Its master raises a request on one phase of that
+# clock, so every write carried out at an exact edge lies on edge 0 modulo this period.
+REGISTER_CLOCK = 10
 
 # mean error power per symbol below 2% of a symbol's own power counts as converged
 CONVERGED = 0.02 * 2 * model.DECISION ** 2
@@ -39,6 +46,7 @@
         self.edits = []
         self.master = None
         self.reset_at = None
+        self.exits = None
 
     def write(self, block, address, data):
         self.events.append((block_edge(block - 1), address, data, "write"))
@@ -49,6 +57,9 @@
     def read(self, edge, address):
         self.events.append((edge, address, 0, "read"))
 
+    def write_exact(self, edge, address, data):
+        self.events.append((edge, address, data, "exact write"))
+
     def fade(self, aperture, start, length):
         self.valid[aperture, max(0, start):max(0, start + length)] = False
 
@@ -91,11 +102,15 @@
         self.epochs.append(epoch)
         return epoch
 
-    def build(self):
-        latency = self.constants["SYM_LATENCY"]
+    def starts(self):
         starts = [FIRST_RESET]
         for epoch in self.epochs[:-1]:
             starts.append(starts[-1] + epoch.reset_at + CORE_RESET)
+        return starts
+
+    def build(self):
+        latency = self.constants["SYM_LATENCY"]
+        starts = self.starts()
         last = self.epochs[-1]
         end = starts[-1] + symbol_edge(16 * last.blocks - 1, latency) + 2
 
@@ -123,10 +138,13 @@
             for edge, address, data, kind in log:
                 if epoch.reset_at is not None and edge >= epoch.reset_at - SPACING:
                     raise ValueError(f"{self.name}: register event too close to the core reset")
-                if kind == "write":
-                    events.append((start + edge, OP_WRITE, address, data & 0xFFFFFFFF))
-                else:
+                if kind == "exact write" and (start + edge) % REGISTER_CLOCK:
+                    raise ValueError(f"{self.name}: exact write at edge {start + edge} is off the "
+                                     f"register clock's phase")
+                if kind == "read":
                     events.append((start + edge, OP_READ, address, values[(edge, address)]))
+                else:
+                    events.append((start + edge, OPERATIONS[kind], address, data & 0xFFFFFFFF))
             if index + 1 < len(self.epochs):
                 events.append((start + epoch.reset_at, OP_RESET, 0, CORE_RESET))
 
@@ -152,7 +170,7 @@
         self.end = end
 
     def check_events(self, events, starts):
-        register = [e for e in events if e[1] in (OP_WRITE, OP_READ)]
+        register = [e for e in events if e[1] in KINDS]
         for first, second in zip(register, register[1:]):
             if second[0] - first[0] < SPACING:
                 raise ValueError(f"{self.name}: register events at {first[0]} and {second[0]} too close")
@@ -242,9 +260,9 @@
         imag = (unpacked & 0xFF).astype(np.int64)
         real = np.where(real > 127, real - 256, real)
         imag = np.where(imag > 127, imag - 256, imag)
-        mine = [(edge - start, address, data, "write" if op == OP_WRITE else "read")
+        mine = [(edge - start, address, data, KINDS[op])
                 for edge, op, address, data in fields
-                if op in (OP_WRITE, OP_READ) and start <= edge < stop]
+                if op in KINDS and start <= edge < stop]
         core, reads, _ = model.run_epoch(constants, (real, imag), valid, blocks, mine)
         values = {(edge, address): value for edge, address, value in reads}
         for edge, address, data, kind in mine:
@@ -650,6 +668,226 @@
     return case
 
 
+# automatic end of training
+
+ANY_POWER = 0xFFFFFFFF
+
+# mean error power per symbol, relative to a symbol's own, below which training may end
+EXIT_LEVEL = 0.05 * 2 * model.DECISION ** 2
+
+TRIAL_BLOCKS = 40
+TRIAL_READS = (900, 1060)
+
+# error power of a zero symbol, (+64 - 0)^2 in I and in Q
+ZERO_SYMBOL_POWER = 2 * model.DECISION ** 2
+
+
+def change_edge(constants, block):
+    return symbol_edge(16 * block + 15, constants["SYM_LATENCY"]) + model.FIGURES_DELAY
+
+
+def exit_edge(constants, block):
+    return change_edge(constants, block) + model.EXIT_DELAY
+
+
+class Threshold:
+    # TRAIN_EXIT written at an exact edge after a window closes, from the window's own figure
+    def __init__(self, block, edge, value):
+        self.block = block
+        self.edge = edge
+        self.value = value
+
+    def __call__(self, core, block, log):
+        if block != self.block + 1:
+            return []
+        window = core.windows[-1]
+        if window["last"] != 16 * self.block + 15 or window["change"] >= self.edge:
+            raise RuntimeError(f"no window closes on block {self.block} before edge {self.edge}")
+        return [(self.edge, TRAIN_EXIT, self.value(window["power"]), "exact write")]
+
+
+def under(figure, group):
+    # the figure with 4-bit group `group` one lower and every group below it at its maximum
+    step = 1 << (4 * group)
+    if not (figure // step) & 0xF:
+        raise RuntimeError(f"group {group} of {figure:#x} is zero")
+    return figure // step * step - 1
+
+
+def place_reset(case, epoch, following=None, earliest=0):
+    # The first core reset after the epoch's register events that puts edge following of the next
+    # epoch on the register clock's phase, for an exact access there.
+    start = case.starts()[-1]
+    reset = max([earliest] + [event[0] + SPACING + 1 for event in epoch.events])
+    if following is not None:
+        reset += -(start + reset + CORE_RESET + following) % REGISTER_CLOCK
+    if reset >= block_edge(epoch.blocks):
+        raise ValueError(f"{case.name}: a core reset at edge {reset} is beyond the epoch's blocks")
+    epoch.reset_at = reset
+
+
+def pinned(case, epoch_index, blocks, first):
+    # the figure of a window must differ if the first decision block were one earlier or later
+    core = case.results[epoch_index][1]
+    history = core.history
+
+    def power(switch):
+        return sum(history[b]["powers"][0 if b < switch else 1] for b in blocks)
+
+    if len({power(first - 1), power(first), power(first + 1)}) != 3:
+        raise AssertionError(f"{case.name}: the window of blocks {blocks[0]} to {blocks[-1]} does not "
+                             f"show decision block {first}")
+    if [b for b in blocks if not history[b]["train"]] != [b for b in blocks if b >= first]:
+        raise AssertionError(f"{case.name}: block {first} is not the first decision block")
+
+
+def case_train_exit(constants):
+    case = Case("train_exit", constants)
+    case.description = ("automatic end of training: after convergence, at an exact block, "
+                        "windows that may not end it, writes in the cycles of the comparison, "
+                        "each reset alone")
+
+    # training ends once a window's error power falls below the threshold
+    first = case.epoch(208, nominal(121), 121)
+    first.write(1, MU, constants["MU_MIN"])
+    first.write(6, STAT_WINDOW, 2)
+    first.write(11, TRAIN_EXIT, int(64 * EXIT_LEVEL))
+    first.read(block_read_edge(140), CTRL)
+    first.read(block_read_edge(150), TRAIN_EXIT)
+    for address, block in ((ERROR_POWER, 178), (SYMBOL_ERRORS, 186), (WINDOW_COUNT, 194)):
+        first.read(window_read_edge(constants, 16 * block - 1), address)
+    first.exits = [111]
+    place_reset(case, first)
+
+    # With adaptation off and the training sequence 15 symbols off, every block's error power
+    # shows its reference, so the window after each end shows its first decision block.
+    second = case.epoch(112, nominal(123), 123)
+    second.write(1, CTRL, 0x2)
+    second.write(6, TRAIN_SLIP, 15)
+    second.write(11, STAT_WINDOW, 2)
+    second.write(16, TRAIN_EXIT, ANY_POWER)
+    second.read(window_read_edge(constants, 16 * 23 - 1), ERROR_POWER)
+
+    # a window that starts with decision symbols does not end training
+    second.write(34, CTRL, 0x2)
+    second.read(exit_edge(constants, 34) - 2, CTRL)
+    second.read(window_read_edge(constants, 16 * 47 - 1), ERROR_POWER)
+
+    # a trained window abandoned before its end never closes
+    second.write(61, CTRL, 0x2)
+    second.write(66, STAT_WINDOW, 3)
+    second.read(exit_edge(constants, 66) + 74, CTRL)
+
+    # the window after an abandoned one with decision symbols is judged on its own
+    second.write(84, CTRL, 0x2)
+    second.write(89, STAT_WINDOW, 2)
+    second.read(exit_edge(constants, 92) + 42, CTRL)
+    second.read(window_read_edge(constants, 16 * 101 - 1), ERROR_POWER)
+    second.exits = [20, 44, 79, 98]
+    place_reset(case, second, exit_edge(constants, 15) - 4)
+
+    # writes at exact edges around the comparison of the first window
+    def trial(seed, exits):
+        epoch = case.epoch(TRIAL_BLOCKS, nominal(seed), seed)
+        epoch.read(TRIAL_READS[0], CTRL)
+        epoch.read(TRIAL_READS[1], TRAIN_EXIT)
+        epoch.exits = exits
+        return epoch
+
+    # TRAIN_EXIT written between close and comparison, one above the figure, ends training
+    epoch = trial(131, [21])
+    epoch.master = Threshold(15, exit_edge(constants, 15) - 4, lambda figure: figure + 1)
+    place_reset(case, epoch, exit_edge(constants, 15) - 1)
+
+    # TRAIN_EXIT written in the cycle before the comparison is used
+    epoch = trial(132, [21])
+    epoch.write_exact(exit_edge(constants, 15) - 1, TRAIN_EXIT, ANY_POWER)
+    place_reset(case, epoch, exit_edge(constants, 15) - 1)
+
+    # CTRL written in the cycle before the comparison is compared, and the clear follows it
+    epoch = trial(133, [21])
+    epoch.write_at(0, TRAIN_EXIT, ANY_POWER)
+    epoch.write_exact(exit_edge(constants, 15) - 1, CTRL, 0x2)
+    place_reset(case, epoch, exit_edge(constants, 15))
+
+    # CTRL written in the comparison cycle stands, and the next window ends training
+    epoch = trial(134, [37])
+    epoch.write_at(0, TRAIN_EXIT, ANY_POWER)
+    epoch.write_exact(exit_edge(constants, 15), CTRL, 0x2)
+    place_reset(case, epoch, exit_edge(constants, 15))
+
+    # TRAIN_EXIT written in the comparison cycle is not used by it
+    epoch = trial(135, [21])
+    epoch.write_at(0, TRAIN_EXIT, ANY_POWER)
+    epoch.write_exact(exit_edge(constants, 15), TRAIN_EXIT, 0)
+    place_reset(case, epoch, change_edge(constants, 15) + 1)
+
+    # a figure equal to TRAIN_EXIT, written just after the close, does not end training
+    epoch = trial(136, [])
+    epoch.master = Threshold(15, change_edge(constants, 15) + 1, lambda figure: figure)
+    place_reset(case, epoch, change_edge(constants, 15) + 2)
+
+    # The comparison is made in 4-bit groups. A threshold that is lower in one group, and higher in
+    # every group below it, does not end training.
+    for group in range(6):
+        epoch = trial(141, [])
+        epoch.master = Threshold(15, change_edge(constants, 15) + 2,
+                                 lambda figure, group=group: under(figure, group))
+        place_reset(case, epoch, change_edge(constants, 15) + 2)
+
+    # a clear while reg_rst_n is low is kept
+    epoch = trial(137, [21])
+    epoch.write_at(0, TRAIN_EXIT, ANY_POWER)
+    case.port_resets.append((case.starts()[-1] + exit_edge(constants, 15) - PORT_RESET // 2,
+                             PORT_RESET))
+    place_reset(case, epoch)
+
+    # rst_n in the middle of a window clears TRAIN_EXIT, so the next epoch trains on
+    epoch = case.epoch(16, nominal(138), 138)
+    epoch.write_at(0, TRAIN_EXIT, ANY_POWER)
+    epoch.exits = []
+    place_reset(case, epoch, earliest=block_edge(12) + 5)
+    epoch = trial(139, [])
+    place_reset(case, epoch)
+
+    # Every symbol is zero while every aperture is invalid, so a 16-symbol window's figure is
+    # 16 times 8192. Each threshold is written, TRAIN is set again, and CTRL is read after the next
+    # window's comparison.
+    zero = case.epoch(180, nominal(140), 140)
+    for aperture in range(model.APERTURES):
+        zero.fade(aperture, 0, zero.count)
+    zero.write(1, STAT_WINDOW, 0)
+    figure = 16 * ZERO_SYMBOL_POWER
+    thresholds = [figure, under(figure, 4)] + [figure + (1 << (4 * group)) for group in range(8)]
+    zero.exits = []
+    block = 6
+    for threshold in thresholds:
+        zero.write(block, TRAIN_EXIT, threshold)
+        zero.write(block + 5, CTRL, 0x3)
+        zero.read(block_edge(block + 4) + 200, CTRL)
+        if threshold > figure and not zero.exits:
+            # TRAIN is still set from the thresholds before, so the write itself ends training, and
+            # the last trained window ends it again once TRAIN is set
+            zero.exits += [block + 1, block + 6]
+        elif threshold > figure:
+            zero.exits.append(block + 11)
+        block += 17
+    zero.read(block_edge(block), ID)
+    return case
+
+
+def check_exits(case):
+    for number, (epoch, core, _) in enumerate(case.results):
+        ends = [block for edge, block in core.clears if epoch.reset_at is None or edge < epoch.reset_at]
+        if epoch.exits is not None and ends != epoch.exits:
+            raise AssertionError(f"{case.name}: epoch {number} ends training at blocks {ends}, "
+                                 f"not {epoch.exits}")
+
+    # each window read after an end in the second epoch starts one block before it
+    for first in (20, 44, 98):
+        pinned(case, 1, range(first - 1, first + 3), first)
+
+
 def saturating_level(constants):
     for level in ((127, 127), (-128, -128), (127, -128), (-128, 127), (127, 0), (0, 127)):
         case = case_saturation(constants, level)
@@ -727,7 +965,7 @@
     rows = []
     for case in cases:
         blocks = "+".join(str(epoch.blocks) for epoch in case.epochs)
-        register = sum(1 for event in case.events if event[1] in (OP_WRITE, OP_READ))
+        register = sum(1 for event in case.events if event[1] in KINDS)
         rows.append(f"   * - ``{case.name}``\n     - {case.end + 1}\n     - {blocks}\n"
                     f"     - {len(case.expected)}\n     - {register}\n     - {case.description}")
     text = f"""Test cases
@@ -766,6 +1004,9 @@
 * Register accesses are at least {SPACING} cycles apart. A read of the statistics lies at least
   {model.READ_MARGIN} cycles from every window end, for an access carried out {model.ACCESS_EARLY} to
   {model.ACCESS_LATE} cycles after the event edge.
+* An exact write (operation 0x12) is carried out at its own edge. Every exact write of a run lies
+  on edge 0 modulo {REGISTER_CLOCK}, the testbench's ``reg_clk`` period in ``clk`` cycles, so that
+  the testbench can request each one a fixed number of edges ahead once it has measured that number.
 * A weight initialization is commanded only where the partition's gate is certainly open or
   certainly closed at the next frame, and a gated partition wakes at least four cycles before a
   frame.
@@ -779,7 +1020,7 @@
     constants = model.package_constants()
     model.self_check()
     builders = [case_workload, case_converge, case_mu_max, case_fade_phase, case_fade_blocks,
-                case_enables_init, case_idle, case_acquire, case_reset]
+                case_enables_init, case_idle, case_acquire, case_reset, case_train_exit]
     cases = []
     for builder in builders:
         case = builder(constants)
@@ -796,6 +1037,8 @@
         if case.master is not None:
             print(f"{'':12s} search slips {case.master.slips}, training from block "
                   f"{case.master.adapt_block}")
+        if case.name == "train_exit":
+            check_exits(case)
         case.write_files()
         replay(case.name, constants)
         total += case.end + 1
