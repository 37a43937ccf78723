diff --git a/model/evm_model.py b/model/evm_model.py
index faa9bd9..7c0b76c 100644
--- a/model/evm_model.py
+++ b/model/evm_model.py
@@ -6,6 +6,7 @@
 
 import argparse
 import cmath
+import copy
 import os
 import random
 import sys
@@ -161,6 +162,7 @@ class Block:
         self.yshift = 0
         self.corr_threshold = 1
         self.energy_threshold = 1
+        self.layer_disable = 0
         self.events = 0
 
     # weight stream
@@ -200,12 +202,16 @@ class Block:
         self.swap_pending = True
         self.try_swap(symbol_start_dmrs=False)
 
-    def arm(self, yshift, corr_threshold, energy_threshold):
+    def arm(self, yshift, corr_threshold, energy_threshold, layer_disable=0):
         self.armed = True
         self.gains_valid = False
         self.yshift = yshift
         self.corr_threshold = corr_threshold
         self.energy_threshold = energy_threshold
+        self.layer_disable = layer_disable
+
+    def layer_enabled(self, layer):
+        return not (self.layer_disable >> layer) & 1
 
     def disarm(self):
         self.armed = False
@@ -222,6 +228,19 @@ class Block:
         self.gains_valid = False
         self.events |= EVENT_ALIGN_ERROR
 
+    def core_reset(self):
+        """Core reset alone: memories keep their contents."""
+        self.active_set = 0
+        self.idle_loaded = False
+        self.swap_pending = False
+        self.load_count = 0
+        self.armed = False
+        self.gains_valid = False
+        self.yshift = 0
+        self.corr_threshold = 1
+        self.energy_threshold = 1
+        self.layer_disable = 0
+
     # paired symbol in RUN
 
     def symbol(self, dmrs, observations, references):
@@ -266,10 +285,11 @@ class Block:
                 if dmrs:
                     word, valid = estimate_word(corr[layer][0], corr[layer][1], power[layer],
                                                 self.corr_threshold, self.energy_threshold)
-                    self.estimate[layer][rb] = word
-                    if not valid:
-                        self.events |= EVENT_RB_INVALID
-                elif counted and not self.estimate[layer][rb] >> 63:
+                    if self.layer_enabled(layer):
+                        self.estimate[layer][rb] = word
+                        if not valid:
+                            self.events |= EVENT_RB_INVALID
+                elif counted and self.layer_enabled(layer) and not self.estimate[layer][rb] >> 63:
                     stored = self.sums[layer][rb]
                     error_total = (stored & 0xFFFFFFFF) + error_sum[layer]
                     reference_total = (stored >> 32) + reference_sum[layer]
@@ -404,6 +424,202 @@ def workload():
     }
 
 
+# ---------------------------------------------------------------- layer disable
+
+LAYERS_SEED = 7341
+LAYERS_RBS = 3
+LAYERS_CORR_THRESHOLD = 16
+LAYERS_ENERGY_THRESHOLD = 1000
+LAYERS_TIMING_VARIANTS = (0x0, 0x8, 0x1, 0xE, 0xF)
+DATAPATH_EVENTS = EVENT_ALIGN_ERROR | EVENT_SATURATED | EVENT_RB_INVALID
+
+
+class DiagonalStimulus:
+    """Near-diagonal weights: layer L is taken from antennas L, L+4, L+8 and L+12."""
+
+    def __init__(self, seed):
+        self.rng = random.Random(seed)
+        self.channel = [[cmath.rect(self.rng.uniform(0.6, 1.4), self.rng.uniform(-cmath.pi, cmath.pi))
+                         for _ in range(LAYERS)] for _ in range(RB_MAX)]
+
+    def weight_set(self):
+        beats = []
+        for beat in range(WEIGHT_BEATS):
+            weights = []
+            for layer in range(LAYERS):
+                weight_i = self.rng.randint(-200, 200) + (16384 if beat % 4 == layer else 0)
+                weights.append((weight_i, self.rng.randint(-200, 200)))
+            beats.append(pack_weights(weights))
+        return beats
+
+    def symbol(self, dmrs, resource_blocks, silent=(), weak=(), loud=()):
+        """Beats for YSHIFT 1, where ys is about channel times x.
+
+        silent holds (rb, layer) pairs sent as zero, weak layers get a tenth of their channel, and loud
+        layers are sent near full scale whatever their reference.
+        """
+        levels = (90,) if dmrs else (30, 90)
+        observations = []
+        references = []
+        for rb in range(resource_blocks):
+            for _ in range(SUBCARRIERS_PER_RB):
+                x = []
+                for layer in range(LAYERS):
+                    if (rb, layer) in silent:
+                        x.append((0, 0))
+                    else:
+                        x.append((self.rng.choice(levels) * self.rng.choice((-1, 1)),
+                                  self.rng.choice(levels) * self.rng.choice((-1, 1))))
+                references.append(pack_reference(x))
+                full_scale = complex(self.rng.randint(1800, 2047) * self.rng.choice((-1, 1)),
+                                     self.rng.randint(1800, 2047) * self.rng.choice((-1, 1)))
+                for antenna in range(ANTENNAS):
+                    layer = antenna % 4
+                    if layer in loud:
+                        value = full_scale
+                    else:
+                        gain = self.channel[rb][layer] * (0.1 if layer in weak else 1.0)
+                        value = gain * complex(*x[layer])
+                    s_i = clamp(round(value.real) + self.rng.randint(-3, 3), -2048, 2047)
+                    s_q = clamp(round(value.imag) + self.rng.randint(-3, 3), -2048, 2047)
+                    observations.append(pack_sample(s_i, s_q, self.rng.randint(0, 255)))
+        return dmrs, observations, references
+
+
+def head(symbol, resource_blocks):
+    dmrs, observations, references = symbol
+    subcarriers = resource_blocks * SUBCARRIERS_PER_RB
+    return dmrs, observations[:subcarriers * ANTENNAS], references[:subcarriers]
+
+
+class LayerScenario:
+    """Sessions of the layers run, in the order in which the testbench runs them."""
+
+    def __init__(self):
+        self.stimulus = DiagonalStimulus(LAYERS_SEED)
+        self.weights = self.stimulus.weight_set()
+        self.block = Block()
+        self.block.clear()
+        self.block.load(self.weights)
+        self.block.swap()
+        self.sessions = []
+        self.observations = []
+        self.references = []
+        self.checkpoints = []
+
+    def checkpoint(self):
+        self.checkpoints += [self.block.estimate[layer][rb] for layer in range(LAYERS) for rb in range(LAYERS_RBS)]
+        self.checkpoints += [self.block.sums[layer][rb] for layer in range(LAYERS) for rb in range(LAYERS_RBS)]
+
+    @staticmethod
+    def feed(block, config, corr_threshold, energy_threshold, processed, finish):
+        block.events = 0
+        block.arm(config & 0xF, corr_threshold, energy_threshold, config >> 4)
+        for dmrs, observations, references in processed:
+            block.symbol(dmrs, observations, references)
+        if finish == "disarm":
+            block.disarm()
+        else:
+            block.core_reset()
+        return block.events & DATAPATH_EVENTS
+
+    def session(self, config, symbols, processed=None, corr_threshold=LAYERS_CORR_THRESHOLD,
+                energy_threshold=LAYERS_ENERGY_THRESHOLD, finish="disarm", events=0, control_events=None):
+        """Arms with a CONFIG value, sends the symbols, and returns to disarmed.
+
+        A control run with every layer enabled must write each disabled layer's words and raise
+        control_events, so that the testbench can tell a missing gate.
+        """
+        if processed is None:
+            processed = symbols
+        before = copy.deepcopy(self.block)
+        found = self.feed(self.block, config, corr_threshold, energy_threshold, processed, finish)
+        assert found == events, (hex(config), found, events)
+
+        if config >> 4:
+            control = copy.deepcopy(before)
+            control_found = self.feed(control, config & 0xF, corr_threshold, energy_threshold, processed, finish)
+            if control_events is not None:
+                assert control_found == control_events, (hex(config), control_found, control_events)
+            for layer in range(LAYERS):
+                if (config >> (4 + layer)) & 1:
+                    assert control.estimate[layer] != before.estimate[layer], (hex(config), layer)
+                    assert self.block.estimate[layer] == before.estimate[layer]
+                    assert self.block.sums[layer] == before.sums[layer]
+                    if not control_events:
+                        assert control.sums[layer] != before.sums[layer], (hex(config), layer)
+
+        self.sessions.append([config, corr_threshold, energy_threshold, len(symbols), events]
+                             + [int(dmrs) << 16 | len(references) // SUBCARRIERS_PER_RB
+                                for dmrs, _, references in symbols])
+        for _, observations, references in symbols:
+            self.observations += observations
+            self.references += references
+        self.checkpoint()
+
+    def clear(self):
+        self.block.clear()
+        self.checkpoint()
+
+    def build(self):
+        symbol = self.stimulus.symbol
+
+        # each layer disabled alone with a silent reference, then three and four
+        self.session(0x01, [symbol(True, 2), symbol(False, 2)])
+        for layer in range(LAYERS):
+            silent = {(rb, layer) for rb in range(LAYERS_RBS)}
+            self.session(0x01 | 1 << (4 + layer), [symbol(True, 2, silent), symbol(False, 2, silent)],
+                         control_events=EVENT_RB_INVALID)
+        self.session(0xE1, [symbol(True, 2), symbol(False, 2)])
+        silent = {(1, layer) for layer in range(LAYERS)}
+        self.session(0xF1, [symbol(True, 2, silent), symbol(False, 2, silent)], control_events=EVENT_RB_INVALID)
+
+        # layer 2 gets the largest gain, then a full-scale data symbol would saturate its sums
+        self.session(0x00, [symbol(True, 2, weak={2}), symbol(False, 2, weak={2})])
+        self.session(0x40, [symbol(True, 2, weak={2}), symbol(False, 2, loud={2})], control_events=EVENT_SATURATED)
+        self.session(0x00, [symbol(True, 2, weak={2}), symbol(False, 2, loud={2})], events=EVENT_SATURATED)
+        self.clear()
+
+        # CONFIG written during the ARM crossing and while armed
+        self.session(0x01, [symbol(True, 2), symbol(False, 2), symbol(False, 2)])
+        self.session(0x81, [symbol(True, 2), symbol(False, 2)])
+
+        # fabric reset in the first data symbol, then ARM with the reset values
+        data = symbol(False, 3)
+        second = symbol(False, 2)
+        dmrs = symbol(True, 2)
+        self.session(0x11, [dmrs, data, second], processed=[dmrs, data])
+        self.session(0x00, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)
+
+        # ARM deferred behind CLEAR with every layer disabled, then the CONFIG written after it
+        self.clear()
+        self.session(0xF1, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)
+        self.session(0x01, [symbol(True, 1), symbol(False, 1)], corr_threshold=1, energy_threshold=1)
+
+        # core reset in the second RB of a data symbol, reload, and ARM with CONFIG as kept
+        dmrs = symbol(True, 2)
+        data = symbol(False, 2)
+        self.session(0x41, [dmrs, data], processed=[dmrs, head(data, 1)], corr_threshold=1, energy_threshold=1,
+                     finish="core_reset")
+        self.block.load(self.weights)
+        self.block.swap()
+        self.session(0x41, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)
+        self.clear()
+
+        # one stimulus for every variant of the cycle comparison
+        timing = [symbol(True, 1), symbol(False, 2), symbol(False, 1)]
+        for variant in LAYERS_TIMING_VARIANTS:
+            self.block.clear()
+            self.session(variant << 4 | 1, timing, corr_threshold=1, energy_threshold=1)
+        return self
+
+    def setup(self):
+        words = [len(self.sessions), LAYERS_RBS, len(self.checkpoints) // (2 * LAYERS * LAYERS_RBS)]
+        for entry in self.sessions:
+            words += entry
+        return words
+
+
 # ---------------------------------------------------------------- arithmetic cases
 
 def combine_cases(rng, count):
@@ -501,6 +717,7 @@ def write_hex(directory, name, command, lines):
 def vector_files(command):
     scenario = workload()
     rng = random.Random(WORKLOAD_SEED + 1)
+    layers = LayerScenario().build()
     return {
         "workload_setup.hex": ["%08x" % word for word in scenario["setup"]],
         "workload_weights.hex": ["%032x" % beat for beat in scenario["weights"]],
@@ -510,6 +727,11 @@ def vector_files(command):
         "arith_combine.hex": combine_cases(rng, 64),
         "arith_gain.hex": gain_cases(rng, 600),
         "arith_error.hex": error_cases(rng, 400),
+        "layers_setup.hex": ["%08x" % word for word in layers.setup()],
+        "layers_weights.hex": ["%032x" % beat for beat in layers.weights],
+        "layers_obs.hex": ["%08x" % beat for beat in layers.observations],
+        "layers_ref.hex": ["%016x" % beat for beat in layers.references],
+        "layers_expected.hex": ["%016x" % word for word in layers.checkpoints],
     }
 
 
