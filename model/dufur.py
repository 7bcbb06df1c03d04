# ============================================================================
# dufur.py
# Top-level model and testbench case generator
# ============================================================================

import argparse
import math
import os
import sys
from multiprocessing import Pool

from . import channelizer
from . import coefficients
from . import fft
from . import packets
from . import tone_loop

GENERATOR = "model/dufur.py"

# Bench clocks, as tb/dufur_tb.sv drives them (ns)
HOST_PERIOD = 20.0
ADC_PERIOD = 25.0
CORE_PERIOD = 7.272
HOST_PHASE = 12.337
ADC_PHASE = 6.271
CORE_PHASE = 1.913
DRIVE_DELAY = 5.0

# Nominal latencies used to place events and to judge their margins (ns)
PACKET_LATENCY = 100.0
START_LATENCY = 100.0
FRAME_LATENCY = 100.0
MARGIN = 150.0
CANDIDATE_LATENCY = 60.0
OUTPUT_LATENCY = 5000.0

LANES = 3
FILL_FRAMES = 3 * LANES
CANDIDATES = 16
FRAME_SAMPLES = 32
FRAME_HOST = 40
FRAME_NS = FRAME_HOST * HOST_PERIOD
TONES = 8
WORDS = 3 * FRAME_SAMPLES

# Registers, status flags and reset domains of the interface
TONE_ENABLE = packets.TONE_ENABLE
CONTROL = packets.CONTROL
STATUS_PERIOD = packets.STATUS_PERIOD
TONE_BIN = packets.TONE_BIN
LOOP_GAIN = packets.LOOP_GAIN
CANCEL_GAIN = packets.CANCEL_GAIN

ACTIVE_HALF = 1 << packets.FLAG_ACTIVE_HALF
SWAP_PENDING = 1 << packets.FLAG_SWAP_PENDING
RELOAD = 1 << packets.FLAG_RELOAD
BIST_REFUSED = 1 << packets.FLAG_BIST_REFUSED
CONFIG_REFUSED = 1 << packets.FLAG_CONFIG_REFUSED
CAPTURE_RUN = 1 << packets.FLAG_CAPTURE_RUN
FILLING = 1 << packets.FLAG_FILLING
BIST_PASS = 0x3F << packets.FLAG_BIST_PASS
BIST_DONE = 1 << packets.FLAG_BIST_DONE
STATUS_HEADER = packets.STATUS_HEADER << 8 | packets.STATUS_WORDS

DATAPATH = packets.RESET_DATAPATH
CAPTURE = packets.RESET_CAPTURE
LINK = packets.RESET_LINK

# Bench commands in the host schedule (nibble count 0)
COMMAND_RESET_LOW = 1
COMMAND_RESET_HIGH = 2
COMMAND_END = 3
COMMAND_REQUIRE_STATUS = 4
COMMAND_REQUIRE_PHASE = 5
COMMAND_RESET_PULSE = 6
COMMAND_TEST_MODE = 7

# Expectation file
MAGIC = 0xD0F00001
MODE_EXACT = 0
MODE_STRUCTURE = 1
NONE = 0xFFFFFFFF

# Allowances after a reset that may cut a frame on the link
TRUNCATION_WINDOW = 3000.0
LINK_RESET_GAP = 6

# Time that BIST is given before traffic resumes, and the time by which a
# BIST that nothing follows must have ended (it takes about 40 us)
BIST_WINDOW = 150000.0
BIST_END = 60000.0

# After the capture stops, the datapath is busy at least while the
# channelizer runs the last frame taken in, and idle at the latest this long
# after the stop
MAC_NS = 96 * CORE_PERIOD
DRAIN_NS = 5000.0

# Status words that the link shows in test mode (out_data[15:14])
TEST_MODE_BITS = 0xC000

# Signal
DOPPLER = 0.45
DOPPLER_PERIOD_FRAMES = 300
FULL_SCALE_SUM = 7600
NOISE = 24

LOOP_GAIN_VALUE = tone_loop.LOOP_GAIN
CANCEL_GAIN_VALUE = tone_loop.CANCEL_GAIN


def host_edge(cycle):
    return HOST_PHASE + HOST_PERIOD * cycle


def adc_edge(index):
    return ADC_PHASE + ADC_PERIOD * index


def first_adc_index_after(time):
    return max(0, math.ceil((time - ADC_PHASE) / ADC_PERIOD))


def scaled(words, numerator, denominator):
    out = []
    for address in range(len(words)):
        word = 0
        for lane in range(LANES):
            value = words[address] >> (16 * lane) & 0xFFFF
            value -= 0x10000 if value & 0x8000 else 0
            value = (value * numerator) // denominator
            word |= (value & 0xFFFF) << (16 * lane)
        out.append(word)
    return out


def prototype_words():
    return coefficients.words_from_prototype(coefficients.prototype(LANES), LANES)


class FrameContext:

    def __init__(self, number, mask, bins):
        self.number = number
        self.mask = mask
        self.bin = list(bins)

    def __getitem__(self, key):
        return getattr(self, key)


# ----------------------------------------------------------------------------
# Signal
# ----------------------------------------------------------------------------

def signal(tones, length, peak_sample, seed=1):
    count = max(1, len(tones))
    amplitude = min(3000, FULL_SCALE_SUM // count)
    period = DOPPLER_PERIOD_FRAMES * FRAME_SAMPLES
    samples = []
    state = seed
    for n in range(length):
        value = 0.0
        for tone, bin_index in tones:
            # Doppler swings the tone by 0.45 bin, neighbors toward each other
            sign = 1.0 if tone % 2 == 0 else -1.0
            sweep = sign * DOPPLER / FRAME_SAMPLES * period / (2.0 * math.pi)
            cycles = bin_index * n / FRAME_SAMPLES + sweep * math.sin(2.0 * math.pi * (n - peak_sample) / period)
            value += amplitude * math.cos(2.0 * math.pi * (cycles + 0.137 * tone + 0.05))
        state = (1103515245 * state + 12345) & 0x7FFFFFFF
        value += (state >> 16) % (2 * NOISE + 1) - NOISE
        samples.append(max(-8192, min(8191, int(round(value)))))
    return samples


# ----------------------------------------------------------------------------
# Host schedule
# ----------------------------------------------------------------------------

class Action:

    def __init__(self, time, kind, nibbles=None, edge=host_edge, **args):
        self.time = time
        self.kind = kind
        self.nibbles = nibbles
        self.edge = edge
        self.args = args

    @property
    def last_edge(self):
        return self.edge(self.time + len(self.nibbles or ()))

    @property
    def effect(self):
        return self.last_edge + PACKET_LATENCY


class Scenario:

    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.actions = []
        self.cursor = 0
        self.start_cycle = None
        self.tones = []
        self.structure = False
        self.figure = False
        self.peak_before = 0
        self.periodic = None
        self.end_cycle = None
        self.test_mode = False

    # Schedule cycles are host_clk cycles, or core_clk cycles in test mode
    def edge(self, cycle):
        if self.test_mode:
            return CORE_PHASE + CORE_PERIOD * cycle
        return host_edge(cycle)

    def use_test_mode(self):
        self.test_mode = True
        self.actions.insert(0, Action(0, "test_mode", None, self.edge, code=COMMAND_TEST_MODE, argument=0))

    # Placement
    def _place(self, count, at, frame, offset):
        if frame is not None:
            # The last nibble lands half a frame after the frame-aligned edge, so
            # it stays clear of every candidate's frame boundary.
            at = self.start_cycle + FRAME_HOST * frame + FRAME_HOST // 2 + offset - count
        time = self.cursor if at is None else at
        if time < self.cursor:
            raise ValueError(f"{self.name}: packet at {time} overlaps the one before (free from {self.cursor})")
        return time

    def send(self, kind, nibbles, at=None, frame=None, offset=0, **args):
        time = self._place(len(nibbles), at, frame, offset)
        action = Action(time, kind, list(nibbles), self.edge, **args)
        self.actions.append(action)
        self.cursor = time + len(nibbles) + 1
        return action

    def command(self, kind, code, argument=0, at=None):
        time = self.cursor if at is None else at
        self.actions.append(Action(time, kind, None, self.edge, code=code, argument=argument))
        return time

    # Packets
    def reg(self, address, data, **place):
        return self.send("reg", packets.reg_write(address, data), address=address, data=data, **place)

    def coef(self, address, word, **place):
        return self.send("coef", packets.coef_write(address, word, lanes=LANES), address=address, word=word, **place)

    def swap(self, **place):
        return self.send("swap", packets.coef_swap(), **place)

    def reset(self, domains, **place):
        action = self.send("reset", packets.reset(domains), domains=domains, **place)
        if domains & (DATAPATH | CAPTURE):
            self.start_cycle = action.time + len(action.nibbles)
        return action

    def bist(self, **place):
        return self.send("bist", packets.bist_start(), **place)

    def status(self, cut=False, **place):
        return self.send("status", packets.status_request(), cut=cut, **place)

    def bad(self, nibbles, **place):
        return self.send("bad", nibbles, **place)

    def ignored(self, nibbles, **place):
        return self.send("ignored", nibbles, **place)

    # Sequences
    def reset_pin(self, low_for=10, during=None):
        if self.actions:
            low = self.cursor
            self.command("rst_low", COMMAND_RESET_LOW, at=low)
            if during is not None:
                self.ignored(during, at=low + 1)
            self.cursor = max(self.cursor, low + low_for)
        else:
            self.cursor = low_for
        release = self.cursor
        self.command("rst_high", COMMAND_RESET_HIGH, at=release)
        # First nibble sampled at the third host_clk edge after rst_n rises
        self.cursor = release + 2
        return release

    def configure(self, bins=None, adapt=1, period=None):
        self.reg(CONTROL, adapt)
        self.reg(LOOP_GAIN, LOOP_GAIN_VALUE)
        self.reg(CANCEL_GAIN, CANCEL_GAIN_VALUE)
        for tone in range(TONES):
            if bins is not None and bins[tone] != 1 + 2 * tone:
                self.reg(TONE_BIN + tone, bins[tone])
        if period is not None:
            self.reg(STATUS_PERIOD, period)

    def load(self, words, **place):
        for address, word in enumerate(words):
            self.coef(address, word, **place)
            place = {}

    def enable(self, mask, **place):
        action = self.reg(TONE_ENABLE, mask, **place)
        self.start_cycle = action.time + len(action.nibbles)
        return action

    def disable(self, **place):
        return self.reg(TONE_ENABLE, 0, **place)

    def expect_overruns(self, value, mask=0xFFFF):
        self.actions.append(Action(self.cursor, "overruns", None, self.edge, value=value, mask=mask))

    def require_status(self, count, at=None):
        return self.command("require", COMMAND_REQUIRE_STATUS, count, at=at)

    def require_phase(self, at=None):
        # The count is filled in by the chip model
        time = self.command("require_phase", COMMAND_REQUIRE_PHASE, 0, at=at)
        self.cursor = time + 1
        return time

    def reset_pulse(self, words=3, after=None):
        # rst_n pulses low between two clock edges once a frame has sent
        # this many words, so the driver holds every later entry until then
        time = self.command("pulse", COMMAND_RESET_PULSE, words, at=after)
        self.cursor = time + 1
        return time

    def end(self, frames=None, at=None):
        if frames is not None:
            at = self.start_cycle + FRAME_HOST * frames
        at = max(at or 0, self.cursor) + 50
        self.command("end", COMMAND_END, at=at)
        self.end_cycle = at
        return at


# ----------------------------------------------------------------------------
# Chip model: configuration, coefficient halves, status and capture segments
# ----------------------------------------------------------------------------

class Segment:

    def __init__(self, start_edge, registers, structure):
        self.start_edge = start_edge
        self.registers = dict(registers)
        self.structure = structure
        self.stop = None
        self.changes = []
        self.masks = [registers[TONE_ENABLE]]
        self.max_gap = 0
        self.stop_edge = None
        first = first_adc_index_after(start_edge + CANDIDATE_LATENCY)
        self.candidates = list(range(first, first + (1 if structure else CANDIDATES)))

    def effect(self, edge, candidate):
        # A packet's effect as one candidate start implies it: the latency that
        # the candidate implies for the starting packet applies to this one too.
        return edge + adc_edge(candidate) - self.start_edge - START_LATENCY

    def frame_start(self, frame, candidate):
        return adc_edge(candidate + FRAME_SAMPLES * frame + FRAME_SAMPLES - 1) + FRAME_LATENCY

    def frame_of(self, edge, candidate, strict=True):
        effect = self.effect(edge, candidate)
        frame = 0
        while self.frame_start(frame, candidate) <= effect:
            frame += 1
        if strict:
            after = self.frame_start(frame, candidate) - effect
            before = effect - self.frame_start(frame - 1, candidate) if frame > 0 else FRAME_NS
            if min(after, before) < MARGIN:
                raise ValueError(f"event at {edge:.1f} ns is {min(after, before):.0f} ns from a frame boundary "
                                 f"of candidate {candidate}")
        return frame

    def frames(self):
        count = 0
        while self.frame_start(count, self.candidates[0]) < self.stop + 1000.0:
            count += 1
        return count

    def minimum(self):
        if self.stop_edge is not None:
            return max(0, self.taken_in() - FILL_FRAMES)
        count = 0
        while self.frame_start(count, self.candidates[-1]) + OUTPUT_LATENCY < self.stop:
            count += 1
        return max(0, count - FILL_FRAMES)

    # Capture stopped by clearing TONE_ENABLE. The stop reaches the sample
    # stream as long after its packet as the start did after the starting
    # packet, so frame boundaries lie at the same distance from it for every
    # candidate.
    def stop_sample(self, candidate):
        return self.stop_edge + adc_edge(candidate) - self.start_edge

    def last_sample(self, frame, candidate):
        return adc_edge(candidate + FRAME_SAMPLES * frame + FRAME_SAMPLES - 1)

    def taken_in(self):
        counts = set()
        for candidate in self.candidates:
            stop = self.stop_sample(candidate)
            count = 0
            while self.last_sample(count, candidate) < stop:
                count += 1
            after = self.last_sample(count, candidate) - stop
            before = stop - self.last_sample(count - 1, candidate) if count > 0 else FRAME_NS
            if min(after, before) < MARGIN:
                raise ValueError(f"capture stop at {self.stop_edge:.1f} ns is {min(after, before):.0f} ns from the "
                                 f"end of a frame of candidate {candidate}")
            counts.add(count)
        if len(counts) != 1:
            raise ValueError(f"capture stop at {self.stop_edge:.1f} ns takes in {sorted(counts)} frames")
        return counts.pop()

    def mac_since(self, edge):
        # Time from the last sample of the last frame taken in to a packet's
        # last nibble, on the candidates' common scale
        count = self.taken_in()
        if count == 0:
            return None
        candidate = self.candidates[0]
        return edge - self.stop_edge + self.stop_sample(candidate) - self.last_sample(count - 1, candidate)

    def contains(self, time):
        return self.start_edge <= time < (self.stop if self.stop is not None else math.inf)


class StatusRequest:

    def __init__(self, edge, time, words):
        self.edge = edge
        self.time = time
        self.words = words
        self.mask = [0xFFFF] * 8
        self.minimum = 1
        self.maximum = 1


class ChipModel:

    def __init__(self, scenario):
        self.scenario = scenario
        self.segments = []
        self.operations = []
        self.statuses = []
        self.cuts = []
        self.restarts = []
        self.stopped = None
        self._power_on(0.0)
        handlers = {"reg": self._register_write, "coef": self._coefficient_write, "swap": self._swap,
                    "reset": self._reset_packet, "bist": self._bist, "status": self._status, "bad": self._bad_packet,
                    "ignored": self._nothing, "rst_low": self._reset_pin, "rst_high": self._nothing,
                    "require": self._nothing, "end": self._nothing, "overruns": self._overruns,
                    "require_phase": self._nothing, "pulse": self._reset_pin, "test_mode": self._nothing}
        for action in scenario.actions:
            if self.deferred and action.nibbles is not None and action.effect >= self.bist_end:
                self._answer_deferred()
            handlers[action.kind](action)
        self._answer_deferred()
        self._close(scenario.edge(scenario.end_cycle))
        for action in scenario.actions:
            if action.kind == "require_phase":
                action.args["argument"] = self._required_phase(action.edge(action.time))
        if scenario.periodic is not None:
            start, stop, period = scenario.periodic
            template = self.snapshot(stop, stop)
            count = (stop - start) / period
            template.minimum = max(1, int(count) - 1)
            template.maximum = int(count) + 2
            self.statuses = [s for s in self.statuses if s.time < start] + [template]
        for request in self.statuses:
            self._status_timing(request)
        if scenario.test_mode:
            for request in self.statuses:
                request.mask = [mask & TEST_MODE_BITS for mask in request.mask]

    def _power_on(self, time):
        self.registers = {TONE_ENABLE: 0, CONTROL: 1, STATUS_PERIOD: 0,
                          LOOP_GAIN: LOOP_GAIN_VALUE, CANCEL_GAIN: CANCEL_GAIN_VALUE}
        for tone in range(TONES):
            self.registers[TONE_BIN + tone] = 1 + 2 * tone
        self.active = 0
        self.reload = False
        self.bist_done = False
        self.bist_end = None
        self.bist_refused = False
        self.config_refused = False
        self.bad_packets = 0
        self.overruns = (0, 0xFFFF)
        self.deferred = []
        self.segment = None
        self.operations.append(("power", time, None))

    def bins(self, registers=None):
        registers = registers or self.registers
        return [registers[TONE_BIN + t] & 0x1F for t in range(TONES)]

    def _open(self, edge):
        self.segment = Segment(edge, self.registers, self.scenario.structure)
        self.segments.append(self.segment)

    def _close(self, time):
        if self.segment is not None:
            self.segment.stop = time
            self.segment = None

    def _nothing(self, action):
        pass

    def _reset_pin(self, action):
        time = action.edge(action.time) + DRIVE_DELAY
        self._close(time)
        self.cuts.append(time)
        self.restarts.append(time)
        self.stopped = None
        self._power_on(time)

    def _required_phase(self, time):
        required = 0
        for segment in self.segments:
            if segment.start_edge > time:
                continue
            if segment.stop is None or segment.stop > time:
                raise ValueError(f"{self.scenario.name}: phase frames counted at {time:.1f} ns while a capture runs")
            if segment.stop + OUTPUT_LATENCY > time:
                raise ValueError(f"{self.scenario.name}: phase frames counted {time - segment.stop:.0f} ns after "
                                 f"the capture stopped")
            required += segment.minimum()
        return required

    def _register_write(self, action):
        address, data = action.args["address"], action.args["data"]
        proposed = dict(self.registers)
        if address == TONE_ENABLE:
            proposed[address] = data & 0xFF
        elif TONE_BIN <= address < TONE_BIN + TONES:
            proposed[address] = data & 0x1F
        elif address in (CONTROL, STATUS_PERIOD, LOOP_GAIN, CANCEL_GAIN):
            proposed[address] = data & 0xFFFF
        else:
            return
        tone_register = address == TONE_ENABLE or TONE_BIN <= address < TONE_BIN + TONES
        if tone_register:
            busy = address == TONE_ENABLE and self.bist_end is not None and action.effect < self.bist_end
            if busy or not packets.placement_legal(proposed[TONE_ENABLE], self.bins(proposed)):
                self.config_refused = True
                return
        if proposed == self.registers:
            return
        before = self.registers[TONE_ENABLE]
        self.registers = proposed
        after = proposed[TONE_ENABLE]
        if before == 0 and after != 0:
            self._open(action.last_edge)
        elif before != 0 and after == 0:
            self.segment.stop_edge = action.last_edge
            self.stopped = self.segment
            self._close(action.effect)
        elif self.segment is not None and tone_register:
            self.segment.changes.append((action.last_edge, dict(proposed)))
            if after != self.segment.masks[-1]:
                self.segment.masks.append(after)

    def _coefficient_write(self, action):
        half = 1 - self.active
        self.operations.append(("write", action.last_edge, (half, action.args["address"], action.args["word"])))

    def _swap(self, action):
        self.operations.append(("swap", action.last_edge, self.segment))
        self.active ^= 1
        self.reload = False

    def _reset_packet(self, action):
        domains = action.args["domains"]
        if domains & (DATAPATH | LINK):
            self.cuts.append(action.last_edge)
        if domains & DATAPATH:
            self.operations.append(("datapath", action.last_edge, None))
        if domains & (DATAPATH | CAPTURE):
            self.restarts.append(action.last_edge)
            self._close(action.effect)
            if self.registers[TONE_ENABLE]:
                self._open(action.last_edge)
        elif domains & LINK and self.segment is not None:
            self.segment.max_gap = LINK_RESET_GAP

    def _datapath_idle(self, action):
        stopped = self.stopped
        if stopped is None or action.effect >= stopped.stop + DRAIN_NS:
            return True

        # Refused only where the channelizer surely still runs the last frame
        # taken in: it starts that frame up to 150 ns after its last sample,
        # and the stop reaches the samples up to 150 ns after the packet
        # takes effect.
        since = stopped.mac_since(action.last_edge)
        if since is None or not 300.0 + 50.0 <= since <= MAC_NS - MARGIN:
            raise ValueError(f"{self.scenario.name}: BIST_START at {action.last_edge:.1f} ns may find the datapath "
                             f"busy or idle")
        return False

    def _bist(self, action):
        if self.registers[TONE_ENABLE] == 0 and self.segment is None and self._datapath_idle(action):
            self.bist_end = action.effect + BIST_WINDOW
            self.operations.append(("destroy", action.effect, None))
            self.reload = True
            self.bist_done = True
        else:
            self.bist_refused = True

    def _bad_packet(self, action):
        if packets.packet_length(action.nibbles[0], LANES) == len(action.nibbles):
            raise ValueError(f"{self.scenario.name}: packet {action.nibbles} is not a bad packet")
        self.bad_packets += 1

    def _overruns(self, action):
        self.overruns = (action.args["value"], action.args["mask"])

    def snapshot(self, edge, time):
        flags = 0
        flags |= RELOAD if self.reload else 0
        flags |= BIST_REFUSED if self.bist_refused else 0
        flags |= CONFIG_REFUSED if self.config_refused else 0
        flags |= CAPTURE_RUN if self.registers[TONE_ENABLE] else 0
        flags |= (BIST_DONE | BIST_PASS) if self.bist_done else 0
        words = [STATUS_HEADER, flags, self.registers[TONE_ENABLE], 0, 0, self.overruns[0], self.bad_packets, 0]
        request = StatusRequest(edge, time, words)
        request.mask[3] = 0
        request.mask[5] = self.overruns[1]
        if not self.bist_done:
            request.mask[1] &= ~BIST_PASS & 0xFFFF
        if any(0 <= time - cut < TRUNCATION_WINDOW + 20000.0 for cut in self.cuts):
            request.mask[7] = 0
        if any(0 <= time - restart < 3000.0 for restart in self.restarts):
            request.mask[1] &= ~CAPTURE_RUN & 0xFFFF
        return request

    def _status(self, action):
        if self.bist_end is not None and action.effect < self.bist_end:
            # Answered once BIST has ended, with the state of that moment
            self.deferred.append(action)
            return
        if not action.args["cut"]:
            self.statuses.append(self.snapshot(action.last_edge, action.effect))
        self.bist_refused = False
        self.config_refused = False

    def _answer_deferred(self):
        for action in self.deferred:
            self.statuses.append(self.snapshot(action.last_edge, self.bist_end))
            self.bist_refused = False
            self.config_refused = False
        self.deferred = []

    # Swaps, pending swaps and history fill as each candidate sees them
    def _swap_times(self, edge, owner, candidate):
        if owner is None:
            return edge + PACKET_LATENCY, edge + PACKET_LATENCY
        if candidate not in owner.candidates:
            candidate = owner.candidates[len(owner.candidates) // 2]
        frame = owner.frame_of(edge, candidate)
        return owner.effect(edge, candidate), owner.frame_start(frame, candidate)

    def _status_timing(self, request):
        segment = next((s for s in reversed(self.segments) if s.contains(request.edge)), None)
        if segment is not None and request.time > request.edge + PACKET_LATENCY:
            segment = None
        power = max(t for kind, t, _ in self.operations if kind == "power" and t <= request.time)
        values = []
        for candidate in segment.candidates if segment is not None else [None]:
            time = segment.effect(request.edge, candidate) if segment is not None else request.time
            active, pending, unsure = 0, 0, False
            for kind, edge, owner in self.operations:
                if kind != "swap" or edge < power or edge > request.edge:
                    continue
                if owner is segment:
                    issued, applied = self._swap_times(edge, owner, candidate)
                else:
                    issued, applied = self._swap_times(edge, owner, None)
                    unsure |= owner is not None and owner.stop is not None and applied > owner.stop
                    active ^= 1 if applied <= request.time else 0
                    continue
                # Packets keep their order, so only the swap's frame boundary is uncertain
                unsure |= abs(time - applied) < MARGIN
                if applied <= time:
                    active ^= 1
                elif issued <= time:
                    pending = 1
            filling = None
            if segment is not None and segment.stop is not None and request.time > segment.stop - MARGIN:
                # FILLING is not judged once the capture stops
                filling = None
            elif segment is not None:
                full = segment.frame_start(FILL_FRAMES - 1, candidate)
                if time < segment.frame_start(0, candidate) + MARGIN:
                    # FILLING follows the last frame started
                    filling = None
                elif time < full - FRAME_NS:
                    filling = 1
                elif time > full + 2 * FRAME_NS:
                    filling = 0
            values.append((active, pending, unsure, filling))
        flags, mask = request.words[1], request.mask[1]
        if any(v[2] for v in values) or len({v[0] for v in values}) > 1 or len({v[1] for v in values}) > 1:
            mask &= ~(ACTIVE_HALF | SWAP_PENDING) & 0xFFFF
        flags |= ACTIVE_HALF if values[0][0] else 0
        flags |= SWAP_PENDING if values[0][1] else 0
        fills = {v[3] for v in values}
        if len(fills) != 1 or None in fills:
            mask &= ~FILLING & 0xFFFF
        elif fills == {1}:
            flags |= FILLING
        request.words[1] = flags
        request.mask[1] = mask

    # Expected phase frames of one segment and one candidate start
    def phase_frames(self, segment, candidate, samples):
        power = max(t for kind, t, _ in self.operations if kind == "power" and t <= segment.start_edge)
        chan = channelizer.Channelizer(lanes=LANES)
        known = [[False] * WORDS, [False] * WORDS]
        active = 0
        queued = []
        both_halves = False
        for kind, edge, payload in self.operations:
            if edge < power:
                continue
            if kind == "datapath" and edge < segment.start_edge:
                both_halves = True
            if kind == "destroy" and edge < segment.start_edge:
                known = [[False] * WORDS, [False] * WORDS]
            elif kind == "write" and edge < segment.start_edge:
                half, address, word = payload
                chan.load_word(half, address, word)
                known[half][address] = True
            elif kind == "swap" and edge < segment.start_edge:
                chan.swap()
                active ^= 1
            elif kind in ("write", "swap") and segment.contains(edge):
                strict = kind == "swap"
                frame = segment.frame_of(edge, candidate, strict=strict)
                if queued:
                    frame = max(frame, queued[-1][0])
                queued.append((frame, kind, payload))
        for number, (frame, kind, _) in enumerate(queued):
            later = [f for f, k, _ in queued[number + 1:] if k == "swap"]
            if kind == "write" and later and later[0] - frame < 4:
                raise ValueError(f"{self.scenario.name}: a coefficient write lands within four frames of a swap")
        changes = [(segment.frame_of(edge, candidate, strict=not segment.structure), registers)
                   for edge, registers in segment.changes]
        loop = tone_loop.ToneLoop()
        registers = segment.registers
        loop.set_config(registers[LOOP_GAIN], registers[CANCEL_GAIN], registers[CONTROL] & 1)
        loop.restart()
        chan.restart()
        frames = []
        for frame in range(segment.frames()):
            while queued and queued[0][0] <= frame:
                _, kind, payload = queued.pop(0)
                if kind == "swap":
                    chan.swap()
                    active ^= 1
                else:
                    half, address, word = payload
                    chan.load_word(half, address, word)
                    known[half][address] = True
            for change_frame, changed in changes:
                if change_frame <= frame:
                    registers = changed
            if not all(known[active]) or both_halves and not all(known[1 - active]):
                raise ValueError(f"{self.scenario.name}: frame {frame} runs on coefficients that were never written")
            first = candidate + FRAME_SAMPLES * frame
            branches, fill = chan.process_frame(samples[first:first + FRAME_SAMPLES])
            if bool(fill) != (frame < FILL_FRAMES):
                raise ValueError(f"{self.scenario.name}: history fill ends at frame {frame}, not {FILL_FRAMES}")
            if fill:
                continue
            mask = registers[TONE_ENABLE]
            context = FrameContext(frame & 0xFFFF, mask, self.bins(registers))
            bins = fft.bins(branches, mask, context.bin)
            records = dict(loop.process_frame(bins, context))
            phases = {tone: records[tone] & 0xFFFFFFFFFFFF for tone in range(TONES) if mask >> tone & 1}
            frames.append(packets.phase_frame(mask, frame & 0xFFFF, phases))
        return frames


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def _tones(mask, bins=None):
    bins = bins or [1 + 2 * t for t in range(TONES)]
    return [(t, bins[t]) for t in range(TONES) if mask >> t & 1]


def run_workload(words):
    run = Scenario("workload", "eight tones in bins 1, 3 ... 15 at top-rated Doppler, canceller adapting")
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.status()
    run.enable(0xFF)
    run.status(frame=FILL_FRAMES + 100)
    run.end(frames=FILL_FRAMES + 300)
    run.tones = _tones(0xFF)
    run.figure = True
    return run


def run_two_tones(words):
    bins = [6, 8, 5, 7, 9, 11, 13, 15]
    run = Scenario("two_tones", "two neighboring tones in bins 6 and 8 at top-rated Doppler")
    run.reset_pin()
    run.status()
    run.configure(bins=bins, adapt=1)
    run.load(words["A"])
    run.swap()
    run.enable(0x03)
    run.status(frame=FILL_FRAMES + 60)
    run.end(frames=FILL_FRAMES + 150)
    run.tones = _tones(0x03, bins)
    return run


def run_idle(words):
    run = Scenario("idle", "configured, no tone enabled, periodic status frames")
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.reg(STATUS_PERIOD, 1)
    start = run.cursor
    run.end(at=start + 3000)
    run.periodic = (run.edge(start) + PACKET_LATENCY, run.edge(run.end_cycle), 1024 * CORE_PERIOD)
    run.tones = _tones(0xFF)
    return run


def run_bist(words):
    run = Scenario("bist", "BIST from reset, coefficient writes held during it, then traffic")
    run.reset_pin()
    start = run.bist().time
    run.status()
    for address in range(10):
        run.coef(address, words["A"][address])
    # Eight writes wait in the packet FIFO, and the deferred status request may
    # hold one more entry, so two or three are overruns.
    run.expect_overruns(2, 0xFFFE)
    resume = start + int(BIST_WINDOW / HOST_PERIOD)
    run.require_status(1, at=resume)
    run.cursor = resume + 1
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.status()
    run.enable(0x05)
    run.status(frame=FILL_FRAMES + 10)
    run.end(frames=FILL_FRAMES + 24)
    run.tones = _tones(0x05)
    return run


def run_cold_start(words):
    run = Scenario("cold_start", "configuration from reset, idle load and swap, a swap racing coefficient writes")
    run.reset_pin()
    run.reg(CONTROL, 1)
    run.status()
    run.configure(adapt=1)
    run.bad([0x1, 0x0, 0x1, 0x0, 0x0, 0x0])
    run.bad([0x7])
    run.reg(0x05, 0x1234)
    run.load(words["A"])
    run.swap()
    run.load(words["B"])
    run.status()
    run.enable(0x0F)
    run.swap(frame=FILL_FRAMES + 6)
    run.status()
    for address in words["race"]:
        run.coef(address, words["C"][address])
    run.status(frame=FILL_FRAMES + 16)
    run.swap(frame=FILL_FRAMES + 22)
    run.status(frame=FILL_FRAMES + 26)
    run.end(frames=FILL_FRAMES + 36)
    run.tones = _tones(0x0F)
    return run


def run_resets(words):
    run = Scenario("resets", "each domain reset alone in mid-traffic, with an access right after each")
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.load(words["A"])
    run.enable(0x07)
    run.reset(DATAPATH, frame=FILL_FRAMES + 14)
    run.status()
    run.reset(CAPTURE, frame=FILL_FRAMES + 14)
    run.status()
    run.reset(LINK, frame=FILL_FRAMES + 8)
    run.status()
    run.cursor = run.start_cycle + FRAME_HOST * (FILL_FRAMES + 18)
    run.reset_pin(during=packets.reg_write(TONE_ENABLE, 0xFF))
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.enable(0x07)
    run.status(frame=FILL_FRAMES + 4)
    run.end(frames=FILL_FRAMES + 12)
    run.tones = _tones(0x07)
    return run


def run_enables(words):
    run = Scenario("enables", "tone enable changes at several offsets inside a frame, refused settings")
    run.structure = True
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.reg(TONE_BIN + 7, 14)
    run.enable(0x0F)
    masks = [0x1F, 0x3F, 0x2F, 0x27, 0x6D, 0x25, 0x35, 0x17]
    offsets = [0, 5, 11, 17, 23, 29, 35, 2]
    for number, (mask, offset) in enumerate(zip(masks, offsets)):
        frame_edge = run.start_cycle + FRAME_HOST * (FILL_FRAMES + 3 + 3 * number) + offset
        run.reg(TONE_ENABLE, mask, at=frame_edge - 7)
    run.reg(TONE_ENABLE, 0xC0 | masks[-1])
    run.status()
    run.reg(TONE_BIN + 1, 2)
    run.status()
    run.status()

    # Bins outside 1 to 15, far from every other tone: refused for an enabled
    # tone, and refused again when a disabled tone that holds one is enabled
    run.reg(TONE_BIN, 16)
    run.status()
    run.reg(TONE_BIN + 3, 31)
    run.reg(TONE_ENABLE, masks[-1] | 0x08)
    run.status()
    run.end(frames=FILL_FRAMES + 3 + 3 * len(masks) + 6)
    run.tones = _tones(0xFF, [1, 3, 5, 7, 9, 11, 13, 14])
    return run


def run_traffic(words):
    run = Scenario("traffic", "back-to-back packets at the full link rate and a coefficient load during traffic")
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.enable(0xFF)
    burst = [(CONTROL, 1), (LOOP_GAIN, LOOP_GAIN_VALUE), (CANCEL_GAIN, CANCEL_GAIN_VALUE), (STATUS_PERIOD, 0),
             (TONE_ENABLE, 0xFF), (0x20, 0x5A5A), (TONE_BIN + 3, 7), (TONE_BIN + 5, 11)]
    run.cursor = run.start_cycle + FRAME_HOST * (FILL_FRAMES + 4)
    for address, data in burst + burst:
        run.reg(address, data)
    run.load(words["C"])
    for address, data in burst + burst:
        run.reg(address, data)
    run.status()
    frames_done = (run.cursor - run.start_cycle) // FRAME_HOST + 5
    run.swap(frame=frames_done)
    run.status(frame=frames_done + 4)
    run.end(frames=frames_done + 16)
    run.tones = _tones(0xFF)
    return run


def run_bist_refused(words):
    run = Scenario("bist_refused", "BIST refused during traffic and while the datapath drains, accepted once idle")
    run.reset_pin()
    run.status()
    run.configure(adapt=1)
    run.load(words["A"])
    run.swap()
    run.enable(0x03)
    run.bist(frame=FILL_FRAMES + 6)
    run.status()
    run.status(frame=FILL_FRAMES + 10)

    # Capture stopped, and BIST_START at once while the last frames drain;
    # every frame taken in before the stop must still be sent
    stop = run.disable(frame=FILL_FRAMES + 20).time
    run.bist()
    run.status()
    run.require_phase(at=stop + int(2 * OUTPUT_LATENCY / HOST_PERIOD))

    # A capture stopped within its history fill, where no frame is in the
    # output FIFO and only the channelizer is busy
    run.enable(0x03)
    run.disable(frame=3)
    run.bist()
    run.status()

    # Accepted once the datapath is idle, after the channelizer has run
    run.cursor += int(DRAIN_NS / HOST_PERIOD)
    start = run.bist().time
    run.status()
    finish = start + int(BIST_END / HOST_PERIOD)
    run.require_status(6, at=finish)
    run.end(at=finish + 1)
    run.tones = _tones(0x03)
    return run


def run_saturation(words):
    bins = [3, 8, 13, 7, 9, 11, 13, 15]
    run = Scenario("saturation", "three tones through a coefficient set of high gain, branch sums saturating")
    run.reset_pin()
    run.status()
    run.configure(bins=bins, adapt=1)
    run.load(words["S"])
    run.swap()
    run.enable(0x07)
    run.status(frame=FILL_FRAMES + 10)
    run.end(frames=FILL_FRAMES + 30)
    run.tones = _tones(0x07, bins)

    # Doppler crosses zero at the first phase frame, so that the nine frames
    # of a branch sum add up in phase
    run.peak_before = DOPPLER_PERIOD_FRAMES // 4
    return run


def run_test_mode(words):
    run = Scenario("test_mode", "test_mode with scan_en low, every tree on core_clk, a reset pulse within a frame")
    run.reset_pin()
    run.use_test_mode()
    run.status()
    run.cursor = run.require_status(1, at=run.cursor + 200) + 1
    run.status(cut=True)
    run.reset_pulse(words=3, after=run.cursor)
    run.cursor += 300
    run.status()
    run.require_status(2, at=run.cursor + 200)
    run.end(at=run.cursor + 400)
    return run


RUNS = {
    "workload": run_workload,
    "two_tones": run_two_tones,
    "idle": run_idle,
    "bist": run_bist,
    "cold_start": run_cold_start,
    "resets": run_resets,
    "enables": run_enables,
    "traffic": run_traffic,
    "bist_refused": run_bist_refused,
    "saturation": run_saturation,
    "test_mode": run_test_mode,
}


def high_gain_words():
    # Every tap near full scale, each word its own, so that a branch sums nine
    # frames at a gain of about 72 and saturates on in-phase input
    words = []
    for address in range(WORDS):
        word = 0
        for lane in range(LANES):
            word |= (0x7FFF - (5 * address + 3 * lane) % 17) << (16 * lane)
        words.append(word)
    return words


def coefficient_sets():
    base = prototype_words()
    race = list(range(0, WORDS, 12))
    return {
        "A": base,
        "B": scaled(base, 3, 4),
        "C": scaled(base, 7, 8),
        "S": high_gain_words(),
        "race": race,
    }


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

_WORK = {}


def _segment_job(job):
    name, index, candidate = job
    model, samples = _WORK[name]
    return model.phase_frames(model.segments[index], candidate, samples)


def _banner(run, what):
    return [f"// Generated by {GENERATOR} (Dufur-PM case generator), run {run.name}: {what}",
            f"// {run.summary}"]


def build(name, processes=2):
    run = RUNS[name](coefficient_sets())
    model = ChipModel(run)
    length = first_adc_index_after(run.edge(run.end_cycle)) + 4 * FRAME_SAMPLES
    first_segment = model.segments[0] if model.segments else None
    peak = (first_segment.candidates[0] if first_segment else 0) + (FILL_FRAMES - run.peak_before) * FRAME_SAMPLES
    samples = signal(run.tones, length, peak)
    _WORK[name] = (model, samples)

    jobs = [(name, index, candidate) for index, segment in enumerate(model.segments) if not segment.structure
            for candidate in segment.candidates]
    if processes > 1 and len(jobs) > 1:
        with Pool(processes) as pool:
            results = pool.map(_segment_job, jobs)
    else:
        results = [_segment_job(job) for job in jobs]
    blocks = dict(zip(((index, candidate) for _, index, candidate in jobs), results))
    return run, model, samples, blocks


def write_case(folder, name, processes=2):
    run, model, samples, blocks = build(name, processes)
    os.makedirs(folder, exist_ok=True)

    # ADC samples
    with open(os.path.join(folder, "adc.hex"), "w") as out:
        out.write("\n".join(_banner(run, "ADC samples, one per adc_clk rising edge from time zero")) + "\n")
        out.write("\n".join(f"{sample & 0x3FFF:04x}" for sample in samples) + "\n")

    # Host schedule
    with open(os.path.join(folder, "host.hex"), "w") as out:
        clock = "core_clk" if run.test_mode else "host_clk"
        out.write("\n".join(_banner(run, f"host schedule: {clock} cycle, nibble count, nibbles or command")) + "\n")
        entries = [action for action in run.actions if action.kind != "overruns"]
        if any(b.time < a.time for a, b in zip(entries, entries[1:])):
            raise ValueError(f"{name}: the host schedule is out of order")
        out.write(f"{len(entries):08x}\n")
        for action in entries:
            if action.nibbles is None:
                value = action.args["code"] << 16 | action.args["argument"]
                out.write(f"{action.time:08x} 00 {value:08x}  // {action.kind}\n")
            else:
                text = "".join(f"{nibble:x}" for nibble in action.nibbles)
                out.write(f"{action.time:08x} {len(action.nibbles):02x} {text}  // {action.kind}\n")

    # Expected frames
    lines = _banner(run, "expected output frames")
    lines.append(f"{MAGIC:08x}")
    # A capture stopped within its history fill sends no phase frame and is
    # left out
    shown = [index for index, segment in enumerate(model.segments)
             if segment.structure or any(blocks[(index, candidate)] for candidate in segment.candidates)]
    lines.append(f"{len(shown):08x}  // segments")
    figure = [NONE, NONE, NONE]
    for index, segment in enumerate(model.segments):
        if index not in shown:
            continue
        minimum = segment.minimum()
        if segment.structure:
            block = [[mask] for mask in segment.masks]
            frames = 0xFFFF
        else:
            block = [blocks[(index, candidate)] for candidate in segment.candidates]
            frames = len(block[0])
            if minimum > frames:
                raise ValueError(f"{name}: segment {index} needs {minimum} frames but has {frames}")
        length = len(block) if segment.structure else sum(len(frame) for frame in block[0])
        lines.append(f"// segment {index}: capture start at one of ADC samples "
                     f"{segment.candidates[0]} to {segment.candidates[-1]}")
        lines.append(" ".join(f"{value:08x}" for value in (
            FILL_FRAMES, frames, len(segment.candidates), minimum, segment.max_gap,
            MODE_STRUCTURE if segment.structure else MODE_EXACT, segment.candidates[0], length)))
        if segment.structure:
            lines.append(" ".join(f"{mask:04x}" for (mask,) in block))
        else:
            for candidate, frames_of_candidate in zip(segment.candidates, block):
                lines.append(f"// candidate {candidate}")
                for frame in frames_of_candidate:
                    lines.append(" ".join(f"{word:04x}" for word in frame))
        if run.figure and index == 0:
            figure = [0, FILL_FRAMES + 20, FILL_FRAMES + minimum - 1]
    lines.append("// figure window: segment, first and last frame number")
    lines.append(" ".join(f"{value:08x}" for value in figure))

    statuses = model.statuses
    lines.append(f"{len(statuses):08x}  // status frames")
    for request in statuses:
        words = [(mask << 16) | (value & mask) for value, mask in zip(request.words, request.mask)]
        lines.append(f"{request.minimum:08x} {request.maximum:08x} " + " ".join(f"{word:08x}" for word in words))
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return run, model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases of Dufur-PM")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args(argv)
    for name in options.runs:
        run, model = write_case(os.path.join(options.out, name), name, options.processes)
        segments = ", ".join(f"{s.minimum()} frames" for s in model.segments)
        print(f"{name}: {len(run.actions)} schedule entries, segments: {segments or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
