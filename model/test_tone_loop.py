#!/usr/bin/env python3
# ============================================================================
# test_tone_loop.py
# Lock, canceller and self-cancellation tests of the tone loop
# ============================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tone_loop  # noqa: E402

# Stated bounds, in cycles of phase
LOCK_BOUND = 0.01
PHASE_BOUND = 1.0e-3
AGREEMENT_BOUND = 2.0e-4
SETTLE_FRAMES = 20

# Top-rated Doppler, in bins and bins per frame squared
EDGE = 0.45
ACCELERATION = 2.0e-4
SWEEP_PERIOD = EDGE * 2 * math.pi / ACCELERATION

WEIGHT_LIMIT = 2.0 ** -13
BIN_LIMIT = (1 << 19) - 1

results = []


def expect(condition, message):
    results.append((bool(condition), message))
    print(("pass  " if condition else "FAIL  ") + message)


# ----------------------------------------------------------------------------
# Filter bank response
# ----------------------------------------------------------------------------
# Independent derivation of the prototype of the numerics document, section
# 1.3: a 384-tap Kaiser-windowed sinc (beta 8.5) with zeros every 32 samples,
# quantized to 16 bits. A tone at offset d from a bin centre reaches that bin
# with the prototype's gain at d, so H(d) below is the response in bins.

def bessel_i0(x):
    total = term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def prototype(taps=384, beta=8.5):
    values = []
    for i in range(taps):
        t = i - (taps - 1) / 2
        a = math.pi * t / 32
        sinc = 1.0 if t == 0 else math.sin(a) / a
        window = bessel_i0(beta * math.sqrt(max(0.0, 1 - (2 * i / (taps - 1) - 1) ** 2))) / bessel_i0(beta)
        values.append(sinc * window)
    scale = 32 * 32768 / sum(values)
    return [max(-32768, min(32767, round(scale * v))) for v in values]


class Response:
    STEP = 0.002
    SPAN = 4.7

    def __init__(self):
        taps = prototype()
        middle = (len(taps) - 1) / 2
        dc = sum(taps)
        self.table = []
        for n in range(int(self.SPAN / self.STEP) + 2):
            w = 2 * math.pi * n * self.STEP / 32
            self.table.append(sum(h * math.cos(w * (i - middle)) for i, h in enumerate(taps)) / dc)

    def __call__(self, offset):
        position = abs(offset) / self.STEP
        n = int(position)
        fraction = position - n
        return self.table[n] * (1 - fraction) + self.table[n + 1] * fraction


H = Response()


# ----------------------------------------------------------------------------
# Synthetic bins
# ----------------------------------------------------------------------------

class Tone:

    def __init__(self, number, bin_index, amplitude, offset):
        self.number = number
        self.bin = bin_index
        self.amplitude = amplitude
        self.offset = offset


def sweep(sign, start):
    """Offset of sign * 0.45 cos, whose slope peaks at the rated acceleration."""
    return lambda n: sign * EDGE * math.cos(2 * math.pi * n / SWEEP_PERIOD + start)


def constant(value):
    return lambda n: value


class Scene:
    """Bins of a set of tones with leakage of every tone within 4.6 bins."""

    def __init__(self, tones, frames, noise, leak_scale=1.0, seed=1):
        rng = random.Random(seed)
        self.tones = tones
        self.leak_scale = leak_scale if isinstance(leak_scale, dict) else {}
        self.default_scale = 1.0 if isinstance(leak_scale, dict) else leak_scale
        self.path = {(a.number, b.number): rng.random() for a in tones for b in tones}
        phase = {t.number: rng.random() for t in tones}
        self.frames = []
        for n in range(frames):
            offsets = {t.number: t.offset(n) for t in tones}
            values = {}
            for t in tones:
                value = t.amplitude * H(offsets[t.number]) * cmath.exp(2j * math.pi * phase[t.number])
                for u in tones:
                    distance = u.bin + offsets[u.number] - t.bin
                    if u is not t and abs(distance) < Response.SPAN - 0.05:
                        value += self.leak(t, u, n) * u.amplitude * H(offsets[u.number]) * \
                            cmath.exp(2j * math.pi * phase[u.number])
                values[t.bin] = value + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            self.frames.append((values, dict(phase)))
            for t in tones:
                phase[t.number] += offsets[t.number]

    def leak(self, tone, other, n):
        """True weight: other's phasor in tone's bin over its phasor in its own bin."""
        offset = other.offset(n)
        gain = H(other.bin + offset - tone.bin) / H(offset)
        scale = self.leak_scale.get((tone.number, other.number), self.default_scale)
        return scale * gain * cmath.exp(2j * math.pi * self.path[(tone.number, other.number)])

    def context(self, n):
        mask = 0
        bins = [0] * 8
        for t in self.tones:
            mask |= 1 << t.number
            bins[t.number] = t.bin
        return {"number": n, "mask": mask, "bin": bins}


def quantize(value):
    return (max(-BIN_LIMIT - 1, min(BIN_LIMIT, round(value.real))),
            max(-BIN_LIMIT - 1, min(BIN_LIMIT, round(value.imag))))


# ----------------------------------------------------------------------------
# Floating-point loop
# ----------------------------------------------------------------------------

class FloatLoop:
    """The loop of the numerics document in real arithmetic, without bounds."""

    def __init__(self, loop_gain, cancel_gain, adapt=True, plain=False, bound=None):
        self.kp = 2.0 ** -(loop_gain & 15)
        self.ki = 2.0 ** -((loop_gain >> 4) & 15)
        self.mu = 2.0 ** -((cancel_gain & 15) + 5)
        self.smooth = 2.0 ** -((cancel_gain >> 4) & 15)
        self.adapt = adapt
        self.plain = plain
        self.bound = bound
        self.tones = {}

    def process(self, values, ctx):
        mask, bins = ctx["mask"], ctx["bin"]
        out = {}
        for tone in range(8):
            if not (mask >> tone) & 1:
                continue
            lower, upper = tone_loop.neighbours(mask, bins, tone)
            k = bins[tone]
            refs = [values[k - 2] if lower is not None else 0j,
                    values[k + 2] if upper is not None else 0j]
            s = self.tones.setdefault(tone, {"age": 0, "w": [0j, 0j]})
            leak = s["w"][0] * refs[0] + s["w"][1] * refs[1]
            cancelled = values[k] - leak
            angle = (cmath.phase(cancelled) / (2 * math.pi)) % 1.0
            if s["age"] >= 2 and self.adapt:
                error = cancelled if self.plain else cancelled - s["hat"]
                for side in (0, 1):
                    r = refs[side]
                    if r != 0:
                        top = max(abs(r.real), abs(r.imag))
                        scale = 4.0 ** max(0, math.floor(math.log2(top))) if top >= 1 else 1.0
                        w = s["w"][side] + self.mu * error * r.conjugate() / scale
                        if self.bound is not None:
                            w = complex(max(-self.bound, min(self.bound, w.real)),
                                        max(-self.bound, min(self.bound, w.imag)))
                        s["w"][side] = w
            if s["age"] == 0:
                s["phase"], s["frequency"], s["amplitude"] = angle, 0.0, abs(cancelled)
            else:
                kp, ki = (1.0, 1.0) if s["age"] == 1 else (self.kp, self.ki)
                predicted = s["phase"] + s["frequency"]
                error = (angle - predicted + 0.5) % 1.0 - 0.5
                s["phase"] = predicted + kp * error
                s["frequency"] += ki * error
                s["amplitude"] += (abs(cancelled) - s["amplitude"]) * self.smooth
            s["hat"] = s["amplitude"] * cmath.exp(2j * math.pi * (s["phase"] + s["frequency"]))
            s["cancelled"] = cancelled
            s["age"] += 1
            out[tone] = s["phase"]
        return out


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def unwrapped(phase48):
    fringe = phase48 >> 16
    if fringe >= 1 << 31:
        fringe -= 1 << 32
    return fringe + (phase48 & 0xFFFF) / 65536.0


def run_model(scene, loop_gain=tone_loop.LOOP_GAIN, cancel_gain=tone_loop.CANCEL_GAIN, adapt=True):
    loop = tone_loop.ToneLoop()
    loop.set_config(loop_gain, cancel_gain, adapt)
    phases, weights, amplitudes = [], [], []
    for n, (values, _) in enumerate(scene.frames):
        bins = {k: quantize(v) for k, v in values.items()}
        records = loop.process_frame(bins, scene.context(n))
        phases.append({tone: unwrapped(value) for tone, value in records})
        weights.append([[complex(w[0], w[1]) * 2.0 ** -32 for w in pair] for pair in loop.weights])
        amplitudes.append([(s[1] >> 32) * tone_loop.CORDIC_GAIN / 4096.0 if s else 0.0 for s in loop.state])
    return phases, weights, amplitudes


def run_float(scene, quantized=False, **options):
    loop = FloatLoop(tone_loop.LOOP_GAIN, tone_loop.CANCEL_GAIN, **options)
    phases, weights, cancelled = [], [], []
    for n, (values, _) in enumerate(scene.frames):
        if quantized:
            values = {k: complex(*quantize(v)) for k, v in values.items()}
        phases.append(loop.process(values, scene.context(n)))
        weights.append({t: list(s["w"]) for t, s in loop.tones.items()})
        cancelled.append({t: s["cancelled"] for t, s in loop.tones.items()})
    return phases, weights, cancelled


def phase_errors(scene, phases, tone, start=SETTLE_FRAMES):
    """Reported phase less the true phase, after the whole cycles of frame 0."""
    offset = round(phases[0][tone] - scene.frames[0][1][tone])
    return [phases[n][tone] - scene.frames[n][1][tone] - offset for n in range(start, len(phases))]


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


# ----------------------------------------------------------------------------
# (a) Eight tones at top-rated Doppler, canceller adapting
# ----------------------------------------------------------------------------

def test_full_load():
    print("(a) eight tones in bins 1, 3 ... 15 at top-rated Doppler, canceller adapting")
    frames = 3000
    tones = []
    for t in range(8):
        sign = 1 if t % 2 == 0 else -1
        tones.append(Tone(t, 1 + 2 * t, 2 ** 13 * (1.0, 0.5, 1.5, 0.25)[t % 4], sweep(sign, t * math.pi / 8)))
    scene = Scene(tones, frames, noise=1.0)
    model, weights, _ = run_model(scene)
    floating, _, _ = run_float(scene, quantized=True, bound=WEIGHT_LIMIT)
    worst_model = worst_float = worst_gap = 0.0
    for t in range(8):
        errors_model = phase_errors(scene, model, t)
        errors_float = phase_errors(scene, floating, t)
        gap = max(abs(a - b) for a, b in zip(errors_model, errors_float))
        print(f"      tone {t}: model max {max(map(abs, errors_model)):.2e} rms {rms(errors_model):.2e}, "
              f"float max {max(map(abs, errors_float)):.2e}, model to float {gap:.2e} cycle")
        worst_model = max(worst_model, max(map(abs, errors_model)))
        worst_float = max(worst_float, max(map(abs, errors_float)))
        worst_gap = max(worst_gap, gap)
    expect(worst_model < LOCK_BOUND and worst_float < LOCK_BOUND,
           f"(a) lock held by every tone for {frames} frames")
    expect(worst_model < PHASE_BOUND, f"(a) model phase error {worst_model:.2e} within {PHASE_BOUND} cycle")
    expect(worst_float < PHASE_BOUND, f"(a) float phase error {worst_float:.2e} within {PHASE_BOUND} cycle")
    expect(worst_gap < AGREEMENT_BOUND, f"(a) model within {AGREEMENT_BOUND} cycle of float, worst {worst_gap:.2e}")
    largest = max(max(abs(w.real), abs(w.imag)) for frame in weights for pair in frame for w in pair)
    expect(largest <= WEIGHT_LIMIT, f"(a) weights bounded, largest component {largest:.2e}")
    offsets = [abs(t.offset(n)) for t in tones for n in range(frames)]
    slopes = [abs(t.offset(n + 1) - t.offset(n)) for t in tones for n in range(frames)]
    expect(max(offsets) > 0.449 and max(slopes) > 0.99 * ACCELERATION,
           f"(a) offsets reach {max(offsets):.3f} bin and acceleration {max(slopes):.2e} bin per frame squared")


def test_cancellation():
    """Weak tone between strong neighbours, leakage near the weight bound."""
    print("(a) weak tone 48 dB below both neighbours, leakage at 0.8 of the weight bound")
    frames = 1500
    tones = [Tone(1, 5, 2 ** 17, constant(EDGE)),
             Tone(2, 7, 2 ** 9, constant(-0.2)),
             Tone(3, 9, 2 ** 17, constant(-EDGE))]
    probe = Scene(tones, 1, noise=0.0)
    largest = max(abs(probe.leak(tones[1], u, 0)) for u in (tones[0], tones[2]))
    scene = Scene(tones, frames, noise=0.25, leak_scale=0.8 * WEIGHT_LIMIT / largest)
    still, _, _ = run_model(scene, adapt=False)
    adapting, weights, _ = run_model(scene, adapt=True)
    start = frames - 500
    off = rms(phase_errors(scene, still, 2, start))
    on = rms(phase_errors(scene, adapting, 2, start))
    print(f"      weak tone rms error {off:.2e} without adaptation, {on:.2e} with it")
    expect(on < off / 5, f"(a) canceller removes the leakage error of the weak tone ({off / on:.1f} times)")
    for side, other in ((0, tones[0]), (1, tones[2])):
        truth = scene.leak(tones[1], other, frames - 1)
        got = weights[-1][2][side]
        expect(abs(got - truth) < 0.05 * abs(truth),
               f"(a) weight of neighbour in bin {other.bin} converged to {abs(got - truth) / abs(truth):.3f} of the leakage")


# ----------------------------------------------------------------------------
# (b) Review finding DR3: own leakage in the neighbour's bin
# ----------------------------------------------------------------------------

def dr3_scene(frames, neighbour_amplitude, noise=0.25):
    """Tone at 5.45 bins whose own leakage into bin 7 is set to 1e-3.

    That is about seventy times the derived prototype's leakage at that
    offset, so that it stands well above the bin quantization. The neighbour's leakage
    into bin 5 keeps the prototype's value.
    """
    tone = Tone(0, 5, 2 ** 15, constant(EDGE))
    neighbour = Tone(1, 7, neighbour_amplitude, constant(-0.2))
    own = H(7 - 5 - EDGE) / H(EDGE)
    return tone, neighbour, Scene([tone, neighbour], frames, noise=noise, leak_scale={(1, 0): 1.0e-3 / own})


def tone_share(scene, cancelled, tone, n):
    """Part of the tone's own phasor left in its cancelled bin."""
    phasor = tone.amplitude * H(tone.offset(n)) * cmath.exp(2j * math.pi * scene.frames[n][1][tone.number])
    return (cancelled[n][tone.number] / phasor).real


def test_self_cancellation():
    frames = 2000
    print("(b) tone at 5.45 bins, own leakage in bin 7, neighbour there four times stronger than it")
    tone, neighbour, scene = dr3_scene(frames, 2 ** 7)
    truth = scene.leak(tone, neighbour, 0)
    plain, plain_weights, plain_cancelled = run_float(scene, plain=True)
    share = tone_share(scene, plain_cancelled, tone, 1500)
    expect(share < 0.97, f"(b) plain update leaves {share:.3f} of the tone by frame 1500")
    # The neighbour's leakage into bin 5 is far below the noise, so its
    # convergence is shown on a noise-free copy of the scene.
    _, _, clean = dr3_scene(frames, 2 ** 7, noise=0.0)
    _, clean_weights, _ = run_float(clean)
    got = clean_weights[1500][0][1]
    expect(abs(got - truth) < 0.05 * abs(truth),
           f"(b) decision-directed float weight, without noise, within {abs(got - truth) / abs(truth):.1e} "
           f"of the neighbour's leakage by frame 1500")
    dd, dd_weights, dd_cancelled = run_float(scene)
    worst = max(abs(tone_share(scene, dd_cancelled, tone, n) - 1) for n in range(SETTLE_FRAMES, frames))
    expect(worst < 1e-4, f"(b) decision-directed float update leaves the tone within {worst:.1e} of its size")
    check_model_dr3(scene, tone, frames)

    print("(b) the same with a faint neighbour, a third of the tone's own leakage")
    tone, neighbour, scene = dr3_scene(frames, 2 ** 3)
    plain, _, plain_cancelled = run_float(scene, plain=True)
    share = tone_share(scene, plain_cancelled, tone, 1500)
    expect(share < 0.2, f"(b) plain update leaves {share:.3f} of the tone by frame 1500")
    dd, dd_weights, dd_cancelled = run_float(scene)
    worst = max(abs(tone_share(scene, dd_cancelled, tone, n) - 1) for n in range(SETTLE_FRAMES, frames))
    expect(worst < 1e-4, f"(b) decision-directed float update leaves the tone within {worst:.1e} of its size")
    wander = max(abs(frame[0][1]) for frame in dd_weights)
    print(f"      unbounded decision-directed weight wanders up to {wander:.1e} along the tone's own leakage")
    check_model_dr3(scene, tone, frames)


def check_model_dr3(scene, tone, frames):
    model, weights, amplitudes = run_model(scene)
    true_size = tone.amplitude * H(EDGE)
    worst = max(abs(a[0] / true_size - 1) for a in amplitudes[SETTLE_FRAMES:])
    expect(worst < 2e-3, f"(b) model amplitude estimate within {worst:.1e} of the tone's size over {frames} frames")
    errors = phase_errors(scene, model, 0)
    expect(max(map(abs, errors)) < PHASE_BOUND, f"(b) model phase error {max(map(abs, errors)):.2e} cycle")
    reach = max(abs(frame[0][1]) for frame in weights) * 1.0e-3
    expect(reach < 1e-6, f"(b) model weight on bin 7 can remove at most {reach:.1e} of the tone")


# ----------------------------------------------------------------------------
# Acquisition and issue order
# ----------------------------------------------------------------------------

def test_acquisition():
    print("acquisition at offsets across +-0.45 bin")
    worst = 0.0
    for step in range(-9, 10):
        offset = step * 0.05
        scene = Scene([Tone(4, 9, 2 ** 12, constant(offset))], 40, noise=1.0, seed=step + 20)
        phases, _, _ = run_model(scene)
        errors = phase_errors(scene, phases, 4, start=2)
        worst = max(worst, max(map(abs, errors)))
    expect(worst < PHASE_BOUND, f"acquired at every offset, worst error from frame 2 {worst:.2e} cycle")


def test_issue_order():
    print("issue order and latency from the bin schedule")
    schedule = tone_loop.issue_schedule(0b1111 << 2, [0, 0, 5, 7, 9, 11, 0, 0])
    order = [tone for tone, _, _ in schedule]
    waits = [issue - write for _, write, issue in schedule]
    expect(order == [2, 5, 3, 4], f"tones in bins 5, 7, 9, 11 issue in order {order}")
    expect(max(waits) == 6, f"worst wait for the issue slot {max(waits)} cycles")
    worst = 0
    for mask in range(1, 256):
        for layout in ([1 + 2 * t for t in range(8)], [2 + 2 * t for t in range(7)] + [15]):
            bins = [layout[t] for t in range(8)]
            used = [bins[t] for t in range(8) if (mask >> t) & 1]
            if any(abs(a - b) < 2 for i, a in enumerate(used) for b in used[i + 1:]):
                continue
            for _, write, issue in tone_loop.issue_schedule(mask, bins):
                worst = max(worst, issue - write)
    expect(worst <= 6, f"no mask of the two layouts waits more than 6 cycles (worst {worst})")


def main():
    test_issue_order()
    test_acquisition()
    test_full_load()
    test_cancellation()
    test_self_cancellation()
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
