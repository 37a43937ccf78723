#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# evm_model.py
# Bit-exact reference model and vector generator
# ----------------------------------------------------------------------------

import argparse
import cmath
import copy
import os
import random
import sys

ANTENNAS = 16
LAYERS = 4
SUBCARRIERS_PER_RB = 12
WEIGHT_BEATS = 1024
RB_MAX = 256
SUM_LIMIT = (1 << 32) - 1

EVENT_ALIGN_ERROR = 1 << 0
EVENT_SATURATED = 1 << 1
EVENT_RB_INVALID = 1 << 2
EVENT_LOAD_ERROR = 1 << 3
EVENT_DISARMED = 1 << 4
EVENT_CLEAR_DONE = 1 << 5
EVENT_SWAP_DONE = 1 << 6


# ---------------------------------------------------------------- bit helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ---------------------------------------------------------------- field layouts

def sample_fields(beat):
    return signed(beat, 12), signed(beat >> 12, 12)


def reference_fields(beat, layer):
    return signed(beat >> (16 * layer), 8), signed(beat >> (16 * layer + 8), 8)


def weight_fields(beat, layer):
    return signed(beat >> (32 * layer), 16), signed(beat >> (32 * layer + 16), 16)


def pack_sample(sample_i, sample_q, spare=0):
    return (sample_i & 0xFFF) | (sample_q & 0xFFF) << 12 | (spare & 0xFF) << 24


def pack_reference(symbols):
    beat = 0
    for layer, (x_i, x_q) in enumerate(symbols):
        beat |= ((x_i & 0xFF) | (x_q & 0xFF) << 8) << (16 * layer)
    return beat


def pack_weights(weights):
    beat = 0
    for layer, (w_i, w_q) in enumerate(weights):
        beat |= ((w_i & 0xFFFF) | (w_q & 0xFFFF) << 16) << (32 * layer)
    return beat


# ---------------------------------------------------------------- arithmetic

def combine(samples, weights, yshift):
    """Layer symbol ys from 16 samples and 16 weights of one layer."""
    acc_i = 0
    acc_q = 0
    for (s_i, s_q), (w_i, w_q) in zip(samples, weights):
        acc_i += w_i * s_i - w_q * s_q
        acc_q += w_i * s_q + w_q * s_i
    assert fits(acc_i, 33) and fits(acc_q, 33)
    y_i = acc_i >> 15
    y_q = acc_q >> 15
    assert fits(y_i, 18) and fits(y_q, 18)
    return y_i >> yshift, y_q >> yshift


def correlation_terms(ys, x):
    ys_i, ys_q = ys
    x_i, x_q = x
    return ys_i * x_i + ys_q * x_q, ys_q * x_i - ys_i * x_q


def estimate_word(c_i, c_q, power, corr_threshold, energy_threshold):
    """Estimate grid word and validity of one RB and layer."""
    assert fits(c_i, 30) and fits(c_q, 30) and 0 <= power < (1 << 20)
    if power < energy_threshold:
        return 1 << 63, False
    if abs(c_i) < corr_threshold and abs(c_q) < corr_threshold:
        return 1 << 63, False

    shift = 0
    while not (fits(c_i >> shift, 16) and fits(c_q >> shift, 16)):
        shift += 1
    assert shift <= 14
    cn_i = c_i >> shift
    cn_q = c_q >> shift
    energy = cn_i * cn_i + cn_q * cn_q
    if energy == 0:
        # only with CORR_THRESHOLD 0: a zero correlation has no gain
        return 1 << 63, False
    divisor = energy << shift

    q_i = min((power * abs(cn_i) << 13) // divisor, 32767)
    q_q = min((power * abs(cn_q) << 13) // divisor, 32767)
    gain_i = -q_i if cn_i < 0 else q_i
    gain_q = q_q if cn_q < 0 else -q_q

    word = gain_i & 0xFFFF
    word |= (gain_q & 0xFFFF) << 16
    word |= ((cn_i >> 4) & 0xFFF) << 32
    word |= ((cn_q >> 4) & 0xFFF) << 44
    word |= shift << 56
    return word, True


def gain_fields(word):
    return signed(word, 16), signed(word >> 16, 16)


def error_energies(gain, ys, x):
    gain_i, gain_q = gain
    ys_i, ys_q = ys
    x_i, x_q = x
    z_i = (gain_i * ys_i - gain_q * ys_q) >> 13
    z_q = (gain_i * ys_q + gain_q * ys_i) >> 13
    e_i = clamp(z_i - x_i, -32768, 32767)
    e_q = clamp(z_q - x_q, -32768, 32767)
    return e_i * e_i + e_q * e_q, x_i * x_i + x_q * x_q


# ---------------------------------------------------------------- block state

class Block:
    """Weight sets, grids and symbol control as seen at the ports."""

    def __init__(self):
        self.weights = [[0] * WEIGHT_BEATS for _ in range(2)]
        self.estimate = [[0] * RB_MAX for _ in range(LAYERS)]
        self.sums = [[0] * RB_MAX for _ in range(LAYERS)]
        self.active_set = 0
        self.idle_loaded = False
        self.swap_pending = False
        self.load_count = 0
        self.armed = False
        self.gains_valid = False
        self.yshift = 0
        self.corr_threshold = 1
        self.energy_threshold = 1
        self.layer_disable = 0
        self.events = 0

    # weight stream

    def weight_beat(self, data, last):
        idle = 1 - self.active_set
        if self.load_count == 0:
            self.idle_loaded = False
        self.weights[idle][self.load_count] = data
        final = self.load_count == WEIGHT_BEATS - 1
        if last != final:
            self.events |= EVENT_LOAD_ERROR
            self.load_count = 0
            return
        self.load_count = 0 if final else self.load_count + 1
        if final:
            self.idle_loaded = True
            self.try_swap(symbol_start_dmrs=False)

    def load(self, beats):
        for index, data in enumerate(beats):
            self.weight_beat(data, index == len(beats) - 1)

    # commands

    def try_swap(self, symbol_start_dmrs):
        if not (self.swap_pending and self.idle_loaded):
            return
        if self.armed and not symbol_start_dmrs:
            return
        self.active_set = 1 - self.active_set
        self.idle_loaded = False
        self.swap_pending = False
        self.events |= EVENT_SWAP_DONE

    def swap(self):
        self.swap_pending = True
        self.try_swap(symbol_start_dmrs=False)

    def arm(self, yshift, corr_threshold, energy_threshold, layer_disable=0):
        self.armed = True
        self.gains_valid = False
        self.yshift = yshift
        self.corr_threshold = corr_threshold
        self.energy_threshold = energy_threshold
        self.layer_disable = layer_disable

    def layer_enabled(self, layer):
        return not (self.layer_disable >> layer) & 1

    def disarm(self):
        self.armed = False
        self.events |= EVENT_DISARMED
        self.try_swap(symbol_start_dmrs=False)

    def clear(self):
        for layer in range(LAYERS):
            self.estimate[layer] = [0] * RB_MAX
            self.sums[layer] = [0] * RB_MAX
        self.events |= EVENT_CLEAR_DONE

    def align_error(self):
        self.gains_valid = False
        self.events |= EVENT_ALIGN_ERROR

    def core_reset(self):
        """Core reset alone: memories keep their contents."""
        self.active_set = 0
        self.idle_loaded = False
        self.swap_pending = False
        self.load_count = 0
        self.armed = False
        self.gains_valid = False
        self.yshift = 0
        self.corr_threshold = 1
        self.energy_threshold = 1
        self.layer_disable = 0

    # paired symbol in RUN

    def symbol(self, dmrs, observations, references):
        """observations: 16 beats per subcarrier; references: one beat per subcarrier."""
        subcarriers = len(references)
        assert subcarriers % SUBCARRIERS_PER_RB == 0
        assert len(observations) == subcarriers * ANTENNAS
        if dmrs:
            self.try_swap(symbol_start_dmrs=True)
        counted = self.gains_valid
        weights = self.weights[self.active_set]

        for rb in range(subcarriers // SUBCARRIERS_PER_RB):
            group = rb // 4
            layer_weights = [
                [weight_fields(weights[group * ANTENNAS + antenna], layer) for antenna in range(ANTENNAS)]
                for layer in range(LAYERS)]
            corr = [[0, 0] for _ in range(LAYERS)]
            power = [0] * LAYERS
            error_sum = [0] * LAYERS
            reference_sum = [0] * LAYERS

            for offset in range(SUBCARRIERS_PER_RB):
                subcarrier = rb * SUBCARRIERS_PER_RB + offset
                samples = [sample_fields(beat) for beat in
                           observations[subcarrier * ANTENNAS:(subcarrier + 1) * ANTENNAS]]
                for layer in range(LAYERS):
                    ys = combine(samples, layer_weights[layer], self.yshift)
                    x = reference_fields(references[subcarrier], layer)
                    if dmrs:
                        term_i, term_q = correlation_terms(ys, x)
                        corr[layer][0] += term_i
                        corr[layer][1] += term_q
                        power[layer] += x[0] * x[0] + x[1] * x[1]
                    else:
                        word = self.estimate[layer][rb]
                        ee, xx = error_energies(gain_fields(word), ys, x)
                        error_sum[layer] += ee
                        reference_sum[layer] += xx

            for layer in range(LAYERS):
                if dmrs:
                    word, valid = estimate_word(corr[layer][0], corr[layer][1], power[layer],
                                                self.corr_threshold, self.energy_threshold)
                    if self.layer_enabled(layer):
                        self.estimate[layer][rb] = word
                        if not valid:
                            self.events |= EVENT_RB_INVALID
                elif counted and self.layer_enabled(layer) and not self.estimate[layer][rb] >> 63:
                    stored = self.sums[layer][rb]
                    error_total = (stored & 0xFFFFFFFF) + error_sum[layer]
                    reference_total = (stored >> 32) + reference_sum[layer]
                    if error_total >= SUM_LIMIT or reference_total >= SUM_LIMIT:
                        self.events |= EVENT_SATURATED
                    self.sums[layer][rb] = min(error_total, SUM_LIMIT) | min(reference_total, SUM_LIMIT) << 32

        if dmrs:
            self.gains_valid = True


# ---------------------------------------------------------------- stimulus

def solve(matrix, vector):
    """Gaussian elimination on a small complex system."""
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


class Stimulus:
    """Observations that a channel and the stored precoder would give, plus noise."""

    def __init__(self, seed, yshift):
        self.rng = random.Random(seed)
        self.yshift = yshift
        self.channel = [[cmath.rect(self.rng.uniform(0.6, 1.4), self.rng.uniform(-cmath.pi, cmath.pi))
                         for _ in range(LAYERS)] for _ in range(RB_MAX)]

    def weight_set(self):
        beats = []
        for _ in range(WEIGHT_BEATS):
            beats.append(pack_weights([(self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))
                                       for _ in range(LAYERS)]))
        return beats

    def symbol(self, dmrs, resource_blocks, weights, silent=()):
        """Observation and reference beats; silent holds (rb, layer) pairs sent as zero."""
        channel = [[gain * cmath.rect(self.rng.uniform(0.97, 1.03), self.rng.uniform(-0.03, 0.03))
                    for gain in row] for row in self.channel]
        levels = (90,) if dmrs else (30, 90)
        observations = []
        references = []
        for rb in range(resource_blocks):
            group = rb // 4
            matrix = [[complex(*weight_fields(weights[group * ANTENNAS + antenna], layer))
                       for antenna in range(ANTENNAS)] for layer in range(LAYERS)]
            gram = [[sum(matrix[a][k] * matrix[b][k].conjugate() for k in range(ANTENNAS))
                     for b in range(LAYERS)] for a in range(LAYERS)]
            for _ in range(SUBCARRIERS_PER_RB):
                x = []
                for layer in range(LAYERS):
                    if (rb, layer) in silent:
                        x.append((0, 0))
                    else:
                        x.append((self.rng.choice(levels) * self.rng.choice((-1, 1)),
                                  self.rng.choice(levels) * self.rng.choice((-1, 1))))
                references.append(pack_reference(x))

                target = [channel[rb][layer] * complex(*x[layer]) * (1 << (15 + self.yshift))
                          for layer in range(LAYERS)]
                mix = solve(gram, target)
                for antenna in range(ANTENNAS):
                    value = sum(matrix[layer][antenna].conjugate() * mix[layer] for layer in range(LAYERS))
                    s_i = clamp(round(value.real) + self.rng.randint(-3, 3), -2048, 2047)
                    s_q = clamp(round(value.imag) + self.rng.randint(-3, 3), -2048, 2047)
                    observations.append(pack_sample(s_i, s_q, self.rng.randint(0, 255)))
        return observations, references


# ---------------------------------------------------------------- workload

WORKLOAD_SEED = 20250941
WORKLOAD_YSHIFT = 4
WORKLOAD_CORR_THRESHOLD = 64
WORKLOAD_ENERGY_THRESHOLD = 1000
WORKLOAD_RBS = 8
WORKLOAD_SWAP_SYMBOL = 3
WORKLOAD_SYMBOLS = (False, True, False, False, True, False, False)
WORKLOAD_SILENT = {1: ((2, 1),)}


def workload():
    """Scenario of the workload run and its expected grids."""
    stimulus = Stimulus(WORKLOAD_SEED, WORKLOAD_YSHIFT)
    first_set = stimulus.weight_set()

    # second set differs from the first at antenna 0 of every group
    second_set = list(first_set)
    for group in range(WEIGHT_BEATS // ANTENNAS):
        second_set[group * ANTENNAS] = stimulus.weight_set()[0]

    block = Block()
    block.clear()
    block.load(first_set)
    block.swap()
    block.load(second_set)
    block.arm(WORKLOAD_YSHIFT, WORKLOAD_CORR_THRESHOLD, WORKLOAD_ENERGY_THRESHOLD)
    block.events = 0

    observations = []
    references = []
    for index, dmrs in enumerate(WORKLOAD_SYMBOLS):
        if index == WORKLOAD_SWAP_SYMBOL:
            block.swap()
        if dmrs and block.swap_pending and block.idle_loaded:
            weights = block.weights[1 - block.active_set]
        else:
            weights = block.weights[block.active_set]
        symbol_obs, symbol_ref = stimulus.symbol(dmrs, WORKLOAD_RBS, weights, WORKLOAD_SILENT.get(index, ()))
        block.symbol(dmrs, symbol_obs, symbol_ref)
        observations += symbol_obs
        references += symbol_ref
    block.disarm()

    return {
        "setup": [WORKLOAD_YSHIFT, WORKLOAD_CORR_THRESHOLD, WORKLOAD_ENERGY_THRESHOLD,
                  len(WORKLOAD_SYMBOLS), WORKLOAD_SWAP_SYMBOL, block.events & (EVENT_SATURATED | EVENT_RB_INVALID)]
                 + [int(dmrs) << 16 | WORKLOAD_RBS for dmrs in WORKLOAD_SYMBOLS],
        "weights": first_set + second_set,
        "observations": observations,
        "references": references,
        "expected": [block.estimate[layer][rb] for layer in range(LAYERS) for rb in range(WORKLOAD_RBS)]
                    + [block.sums[layer][rb] for layer in range(LAYERS) for rb in range(WORKLOAD_RBS)],
    }


# ---------------------------------------------------------------- layer disable

LAYERS_SEED = 7341
LAYERS_RBS = 3
LAYERS_CORR_THRESHOLD = 16
LAYERS_ENERGY_THRESHOLD = 1000
LAYERS_TIMING_VARIANTS = (0x0, 0x8, 0x1, 0xE, 0xF)
DATAPATH_EVENTS = EVENT_ALIGN_ERROR | EVENT_SATURATED | EVENT_RB_INVALID


class DiagonalStimulus:
    """Near-diagonal weights: layer L is taken from antennas L, L+4, L+8 and L+12."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.channel = [[cmath.rect(self.rng.uniform(0.6, 1.4), self.rng.uniform(-cmath.pi, cmath.pi))
                         for _ in range(LAYERS)] for _ in range(RB_MAX)]

    def weight_set(self):
        beats = []
        for beat in range(WEIGHT_BEATS):
            weights = []
            for layer in range(LAYERS):
                weight_i = self.rng.randint(-200, 200) + (16384 if beat % 4 == layer else 0)
                weights.append((weight_i, self.rng.randint(-200, 200)))
            beats.append(pack_weights(weights))
        return beats

    def symbol(self, dmrs, resource_blocks, silent=(), weak=(), loud=()):
        """Beats for YSHIFT 1, where ys is about channel times x.

        silent holds (rb, layer) pairs sent as zero, weak layers get a tenth of their channel, and loud
        layers are sent near full scale whatever their reference.
        """
        levels = (90,) if dmrs else (30, 90)
        observations = []
        references = []
        for rb in range(resource_blocks):
            for _ in range(SUBCARRIERS_PER_RB):
                x = []
                for layer in range(LAYERS):
                    if (rb, layer) in silent:
                        x.append((0, 0))
                    else:
                        x.append((self.rng.choice(levels) * self.rng.choice((-1, 1)),
                                  self.rng.choice(levels) * self.rng.choice((-1, 1))))
                references.append(pack_reference(x))
                full_scale = complex(self.rng.randint(1800, 2047) * self.rng.choice((-1, 1)),
                                     self.rng.randint(1800, 2047) * self.rng.choice((-1, 1)))
                for antenna in range(ANTENNAS):
                    layer = antenna % 4
                    if layer in loud:
                        value = full_scale
                    else:
                        gain = self.channel[rb][layer] * (0.1 if layer in weak else 1.0)
                        value = gain * complex(*x[layer])
                    s_i = clamp(round(value.real) + self.rng.randint(-3, 3), -2048, 2047)
                    s_q = clamp(round(value.imag) + self.rng.randint(-3, 3), -2048, 2047)
                    observations.append(pack_sample(s_i, s_q, self.rng.randint(0, 255)))
        return dmrs, observations, references


def head(symbol, resource_blocks):
    dmrs, observations, references = symbol
    subcarriers = resource_blocks * SUBCARRIERS_PER_RB
    return dmrs, observations[:subcarriers * ANTENNAS], references[:subcarriers]


class LayerScenario:
    """Sessions of the layers run, in the order in which the testbench runs them."""

    def __init__(self):
        self.stimulus = DiagonalStimulus(LAYERS_SEED)
        self.weights = self.stimulus.weight_set()
        self.block = Block()
        self.block.clear()
        self.block.load(self.weights)
        self.block.swap()
        self.sessions = []
        self.observations = []
        self.references = []
        self.checkpoints = []

    def checkpoint(self):
        self.checkpoints += [self.block.estimate[layer][rb] for layer in range(LAYERS) for rb in range(LAYERS_RBS)]
        self.checkpoints += [self.block.sums[layer][rb] for layer in range(LAYERS) for rb in range(LAYERS_RBS)]

    @staticmethod
    def feed(block, config, corr_threshold, energy_threshold, processed, finish):
        block.events = 0
        block.arm(config & 0xF, corr_threshold, energy_threshold, config >> 4)
        for dmrs, observations, references in processed:
            block.symbol(dmrs, observations, references)
        if finish == "disarm":
            block.disarm()
        else:
            block.core_reset()
        return block.events & DATAPATH_EVENTS

    def session(self, config, symbols, processed=None, corr_threshold=LAYERS_CORR_THRESHOLD,
                energy_threshold=LAYERS_ENERGY_THRESHOLD, finish="disarm", events=0, control_events=None):
        """Arms with a CONFIG value, sends the symbols, and returns to disarmed.

        A control run with every layer enabled must write each disabled layer's words and raise
        control_events, so that the testbench can tell a missing gate.
        """
        if processed is None:
            processed = symbols
        before = copy.deepcopy(self.block)
        found = self.feed(self.block, config, corr_threshold, energy_threshold, processed, finish)
        assert found == events, (hex(config), found, events)

        if config >> 4:
            control = copy.deepcopy(before)
            control_found = self.feed(control, config & 0xF, corr_threshold, energy_threshold, processed, finish)
            if control_events is not None:
                assert control_found == control_events, (hex(config), control_found, control_events)
            for layer in range(LAYERS):
                if (config >> (4 + layer)) & 1:
                    assert control.estimate[layer] != before.estimate[layer], (hex(config), layer)
                    assert self.block.estimate[layer] == before.estimate[layer]
                    assert self.block.sums[layer] == before.sums[layer]
                    if not control_events:
                        assert control.sums[layer] != before.sums[layer], (hex(config), layer)

        self.sessions.append([config, corr_threshold, energy_threshold, len(symbols), events]
                             + [int(dmrs) << 16 | len(references) // SUBCARRIERS_PER_RB
                                for dmrs, _, references in symbols])
        for _, observations, references in symbols:
            self.observations += observations
            self.references += references
        self.checkpoint()

    def clear(self):
        self.block.clear()
        self.checkpoint()

    def build(self):
        symbol = self.stimulus.symbol

        # each layer disabled alone with a silent reference, then three and four
        self.session(0x01, [symbol(True, 2), symbol(False, 2)])
        for layer in range(LAYERS):
            silent = {(rb, layer) for rb in range(LAYERS_RBS)}
            self.session(0x01 | 1 << (4 + layer), [symbol(True, 2, silent), symbol(False, 2, silent)],
                         control_events=EVENT_RB_INVALID)
        self.session(0xE1, [symbol(True, 2), symbol(False, 2)])
        silent = {(1, layer) for layer in range(LAYERS)}
        self.session(0xF1, [symbol(True, 2, silent), symbol(False, 2, silent)], control_events=EVENT_RB_INVALID)

        # layer 2 gets the largest gain, then a full-scale data symbol would saturate its sums
        self.session(0x00, [symbol(True, 2, weak={2}), symbol(False, 2, weak={2})])
        self.session(0x40, [symbol(True, 2, weak={2}), symbol(False, 2, loud={2})], control_events=EVENT_SATURATED)
        self.session(0x00, [symbol(True, 2, weak={2}), symbol(False, 2, loud={2})], events=EVENT_SATURATED)
        self.clear()

        # CONFIG written during the ARM crossing and while armed
        self.session(0x01, [symbol(True, 2), symbol(False, 2), symbol(False, 2)])
        self.session(0x81, [symbol(True, 2), symbol(False, 2)])

        # fabric reset in the first data symbol, then ARM with the reset values
        data = symbol(False, 3)
        second = symbol(False, 2)
        dmrs = symbol(True, 2)
        self.session(0x11, [dmrs, data, second], processed=[dmrs, data])
        self.session(0x00, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)

        # ARM deferred behind CLEAR with every layer disabled, then the CONFIG written after it
        self.clear()
        self.session(0xF1, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)
        self.session(0x01, [symbol(True, 1), symbol(False, 1)], corr_threshold=1, energy_threshold=1)

        # core reset in the second RB of a data symbol, reload, and ARM with CONFIG as kept
        dmrs = symbol(True, 2)
        data = symbol(False, 2)
        self.session(0x41, [dmrs, data], processed=[dmrs, head(data, 1)], corr_threshold=1, energy_threshold=1,
                     finish="core_reset")
        self.block.load(self.weights)
        self.block.swap()
        self.session(0x41, [symbol(True, 2), symbol(False, 2)], corr_threshold=1, energy_threshold=1)
        self.clear()

        # one stimulus for every variant of the cycle comparison
        timing = [symbol(True, 1), symbol(False, 2), symbol(False, 1)]
        for variant in LAYERS_TIMING_VARIANTS:
            self.block.clear()
            self.session(variant << 4 | 1, timing, corr_threshold=1, energy_threshold=1)
        return self

    def setup(self):
        words = [len(self.sessions), LAYERS_RBS, len(self.checkpoints) // (2 * LAYERS * LAYERS_RBS)]
        for entry in self.sessions:
            words += entry
        return words


# ---------------------------------------------------------------- arithmetic cases

def combine_cases(rng, count):
    lines = []
    extremes = (-2048, 2047, 0, -1)
    weight_extremes = (-32768, 32767, 0, -1)
    for case in range(count):
        if case < 8:
            samples = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(ANTENNAS)]
            weights = [(rng.choice(weight_extremes), rng.choice(weight_extremes)) for _ in range(ANTENNAS)]
        else:
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ANTENNAS)]
            weights = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(ANTENNAS)]
        if case == 0:
            samples = [(-2048, -2048)] * ANTENNAS
            weights = [(-32768, 32767)] * ANTENNAS
        yshift = rng.randint(0, 15)
        ys_i, ys_q = combine(samples, weights, yshift)
        value = 0
        for antenna in range(ANTENNAS):
            value |= pack_sample(*samples[antenna]) << (24 * antenna)
        for antenna in range(ANTENNAS):
            w_i, w_q = weights[antenna]
            value |= ((w_i & 0xFFFF) | (w_q & 0xFFFF) << 16) << (384 + 32 * antenna)
        value |= yshift << 896
        value |= ((ys_i & 0x3FFFF) | (ys_q & 0x3FFFF) << 18) << 900
        lines.append("%234x" % value)
    return lines


def gain_cases(rng, count):
    lines = []
    for case in range(count):
        style = case % 5
        if style == 0:
            c_i = rng.randint(-(1 << 29), (1 << 29) - 1)
            c_q = rng.randint(-(1 << 29), (1 << 29) - 1)
        elif style == 1:
            c_i = rng.randint(-40000, 40000)
            c_q = rng.randint(-40000, 40000)
        elif style == 2:
            c_i = rng.randint(-300, 300)
            c_q = rng.randint(-300, 300)
        elif style == 3:
            c_i = rng.choice((-(1 << 29), (1 << 29) - 1, -32768, 32767, 32768, -32769, 0, 1, -1))
            c_q = rng.choice((-(1 << 29), (1 << 29) - 1, -32768, 32767, 32768, -32769, 0, 1, -1))
        else:
            c_i = rng.randint(-(1 << rng.randint(1, 29)), (1 << rng.randint(1, 29)))
            c_q = rng.randint(-(1 << rng.randint(1, 29)), (1 << rng.randint(1, 29)))
        c_i = clamp(c_i, -(1 << 29), (1 << 29) - 1)
        c_q = clamp(c_q, -(1 << 29), (1 << 29) - 1)
        power = rng.choice((rng.randint(0, (1 << 20) - 1), rng.randint(0, 400000), rng.randint(0, 2000), 393216))
        corr_threshold = rng.choice((0, 1, rng.randint(1, 65535), 65535, abs(c_i), abs(c_q) + 1))
        corr_threshold = clamp(corr_threshold, 0, 65535)
        energy_threshold = rng.choice((1, 0, rng.randint(0, (1 << 20) - 1), power, power + 1, rng.randint(0, 5000)))
        energy_threshold = clamp(energy_threshold, 0, (1 << 20) - 1)
        if case % 50 == 7:
            c_i, c_q, corr_threshold = 0, 0, 0
        word, _ = estimate_word(c_i, c_q, power, corr_threshold, energy_threshold)
        value = (c_i & 0x3FFFFFFF) | (c_q & 0x3FFFFFFF) << 30 | power << 60 | corr_threshold << 80
        value |= energy_threshold << 96 | word << 116
        lines.append("%45x" % value)
    return lines


def error_cases(rng, count):
    lines = []
    for case in range(count):
        if case % 4 == 0:
            gain = (rng.choice((-32768, 32767, -32767, 0)), rng.choice((-32768, 32767, -32767, 0)))
            ys = (rng.choice((-(1 << 17), (1 << 17) - 1, 0)), rng.choice((-(1 << 17), (1 << 17) - 1, 0)))
            x = (rng.choice((-128, 127, 0)), rng.choice((-128, 127, 0)))
        else:
            gain = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            scale = rng.randint(1, 17)
            ys = (rng.randint(-(1 << scale), (1 << scale) - 1), rng.randint(-(1 << scale), (1 << scale) - 1))
            x = (rng.randint(-128, 127), rng.randint(-128, 127))
        ee, xx = error_energies(gain, ys, x)
        value = (gain[0] & 0xFFFF) | (gain[1] & 0xFFFF) << 16 | (ys[0] & 0x3FFFF) << 32 | (ys[1] & 0x3FFFF) << 50
        value |= (x[0] & 0xFF) << 68 | (x[1] & 0xFF) << 76 | ee << 84 | xx << 116
        lines.append("%33x" % value)
    return lines


# ---------------------------------------------------------------- files

def write_hex(directory, name, command, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("// Generated by %s, do not edit\n" % command)
        for line in lines:
            handle.write(line.replace(" ", "0") + "\n")


def vector_files(command):
    scenario = workload()
    rng = random.Random(WORKLOAD_SEED + 1)
    layers = LayerScenario().build()
    return {
        "workload_setup.hex": ["%08x" % word for word in scenario["setup"]],
        "workload_weights.hex": ["%032x" % beat for beat in scenario["weights"]],
        "workload_obs.hex": ["%08x" % beat for beat in scenario["observations"]],
        "workload_ref.hex": ["%016x" % beat for beat in scenario["references"]],
        "workload_expected.hex": ["%016x" % word for word in scenario["expected"]],
        "arith_combine.hex": combine_cases(rng, 64),
        "arith_gain.hex": gain_cases(rng, 600),
        "arith_error.hex": error_cases(rng, 400),
        "layers_setup.hex": ["%08x" % word for word in layers.setup()],
        "layers_weights.hex": ["%032x" % beat for beat in layers.weights],
        "layers_obs.hex": ["%08x" % beat for beat in layers.observations],
        "layers_ref.hex": ["%016x" % beat for beat in layers.references],
        "layers_expected.hex": ["%016x" % word for word in layers.checkpoints],
    }


def main():
    parser = argparse.ArgumentParser(description="Mottramite-EVM reference model")
    parser.add_argument("--write", metavar="DIRECTORY", help="write the vector files")
    parser.add_argument("--check", metavar="DIRECTORY", help="compare the vector files with a fresh set")
    arguments = parser.parse_args()

    directory = arguments.write or arguments.check
    if not directory:
        parser.print_help()
        return 2
    command = "python3 model/evm_model.py --write " + directory.rstrip("/")
    files = vector_files(command)

    if arguments.write:
        os.makedirs(directory, exist_ok=True)
        for name, lines in files.items():
            write_hex(directory, name, command, lines)
        return 0

    stale = []
    for name, lines in files.items():
        path = os.path.join(directory, name)
        try:
            with open(path) as handle:
                stored = [line.strip() for line in handle if not line.startswith("//")]
        except OSError:
            stale.append(name)
            continue
        if stored != [line.replace(" ", "0") for line in lines]:
            stale.append(name)
    for name in stale:
        print("stale: " + name)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
