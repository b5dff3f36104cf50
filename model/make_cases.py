#!/usr/bin/env python3
# Bench case generator

import pathlib
import sys
import time

import numpy as np

import runoff_model as model
import stimulus

CASES = model.ROOT / "tests" / "cases"


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.expected = []
        self.current = model.Settings()
        self.prompt_tlast = "view"
        self.large_additive = None

    # beats are (tuser, tlast, words[8])

    def add(self, tuser, tlast, words):
        self.beats.append((int(tuser), int(tlast), np.asarray(words, dtype=np.int64)))

    def settings(self, degrees, k, mask, sigma=None):
        t_int, s_int = model.coefficients(degrees)
        if sigma is None:
            sigma = self.rng.uniform(3.0, 8.0)
        weights = stimulus.tof_weights(model.TOF_TAPS, sigma)
        return model.Settings(t_int, s_int, k, mask, weights)

    def packet_beats(self, settings):
        beats = self.rng.integers(0, 65536, size=(1 + model.TOF_TAPS, 8))
        beats[0, 0] = settings.t_int & 0xFFFF
        beats[0, 1] = settings.s_int & 0xFFFF
        beats[0, 2] = (beats[0, 2] & 0xFF00) | (settings.mask << 4) | settings.k
        beats[1:, :] = settings.weights.T
        return beats

    def packet(self, settings):
        beats = self.packet_beats(settings)
        for index, words in enumerate(beats):
            self.add(1, index == len(beats) - 1, words)
        self.current = settings

    def raw_packet(self, beats, last_flags):
        for words, last in zip(beats, last_flags):
            self.add(1, last, words)

    def slab(self, zero=None):
        slab = np.stack([stimulus.phantom(self.rng, garbage=True) for _ in range(model.LANES)])
        if zero is not None:
            zero(slab)
        return slab

    def view(self, slab=None, inserts=None, last=(model.VIEW_BEATS - 1,)):
        # send the image beats, with packets or other beats spliced in after given beats and tlast on the beats in last
        if slab is None:
            slab = self.slab()
        inserts = inserts or {}
        words = model.pack_slab(slab)
        self.expected.append((self.current, slab))
        start = 0
        for after in sorted(inserts):
            for index in range(start, after + 1):
                self.add(0, index in last, words[index])
            inserts[after]()
            start = after + 1
        for index in range(start, model.VIEW_BEATS):
            self.add(0, index in last, words[index])

    def prompts(self, count):
        prompts = self.rng.integers(0, 65536, size=count)
        additive = self.rng.integers(0, 65536, size=count)
        return prompts, additive


# malformed packets

def malformed_short(case, settings):
    beats = case.packet_beats(settings)[:-1]
    case.raw_packet(beats, [0] * (len(beats) - 1) + [1])


def malformed_long(case, settings):
    beats = case.packet_beats(settings)
    beats = np.concatenate([beats, beats[-1:]])
    case.raw_packet(beats, [0] * (len(beats) - 1) + [1])


def malformed_field(case, settings, word, value):
    beats = case.packet_beats(settings)
    beats[0, word] = value & 0xFFFF
    case.raw_packet(beats, [0] * (len(beats) - 1) + [1])


def malformed_mask(case, settings):
    beats = case.packet_beats(settings)
    beats[0, 2] &= 0xFF0F
    case.raw_packet(beats, [0] * (len(beats) - 1) + [1])


def malformed_split(case, settings):
    # tlast on beat 1 ends the packet early and the rest forms a second short packet
    beats = case.packet_beats(settings)
    flags = [0] * len(beats)
    flags[1] = 1
    flags[-1] = 1
    case.raw_packet(beats, flags)


def malformed_open(case, settings):
    # no tlast, so the next image beat ends it
    beats = case.packet_beats(settings)
    case.raw_packet(beats, [0] * len(beats))


# case definitions

def simple_case(case, angles, ks, mask):
    for degrees, k in zip(angles, ks):
        case.packet(case.settings(degrees, k, mask))
        case.view()


def build_workload(case):
    simple_case(case, [0, 45, -45, 17, -30], [2, 0, 7, 15, 4], 0b1111)


def build_partial(case):
    simple_case(case, [10, -20, 30], [1, 6, 3], 0b0011)


def build_idle(case):
    case.packet(case.settings(30, 2, 0b1111))
    case.view()
    case.view()


def build_sweep(case):
    for degrees, k in zip([-45, -30, -10, 0, 25, 45], [0, 1, 2, 3, 4, 5]):
        # use a single-tap kernel at 0 deg to reach the largest weights
        sigma = 0.05 if degrees == 0 else None
        case.packet(case.settings(degrees, k, 0b1111, sigma))
        case.view()

    # Pair a large t with a small s, which a packet may do. The prime step of ray 123 then takes the
    # row 123 word that ray 122 left in a bank register, for the first pixel pair of its group.
    weights = case.settings(0, 6, 0b1111).weights
    case.packet(model.Settings(11040, 300, 6, 0b1111, weights))
    case.view()


def build_backpressure(case):
    simple_case(case, [40, -15, 5], [3, 9, 0], 0b1111)


def build_reset_pre(case):
    simple_case(case, [20, -40], [4, 1], 0b1111)


def build_reset(case):
    # the first view after reset has no packet, so it runs on the reset settings
    case.view()
    simple_case(case, [-5, 33], [0, 6], 0b1111)


def build_config(case):
    # tlast comes early in view 0, late in view 1 (on beat 100 of view 2) and
    # not at all in view 3. Views are framed by count, so no ratio changes.
    case.prompt_tlast = "random"
    case.packet(case.settings(12, 3, 0b1111))
    case.view(last=(100,))
    case.packet(case.settings(-25, 5, 0b0011))
    case.view(last=())

    # a malformed packet ahead of the next good one
    wrong = case.settings(20, 9, 0b0101)
    malformed_long(case, wrong)
    case.packet(case.settings(0, 0, 0b1111))

    # more malformed packets inside the view, which must not reach the next view
    def bad_packets():
        malformed_short(case, wrong)
        malformed_field(case, wrong, 0, model.T_LIMIT + 1)
        malformed_field(case, wrong, 0, -model.T_LIMIT - 1)
        malformed_field(case, wrong, 1, model.S_LIMIT + 1)
        malformed_mask(case, wrong)
        malformed_split(case, wrong)
        malformed_open(case, wrong)
    case.view(inserts={3000: bad_packets}, last=(100, model.VIEW_BEATS - 1))

    # no packet keeps the settings
    case.view(last=())

    # a packet inside the view applies to the next view only
    late = case.settings(45, 7, 0b1101)
    case.view(inserts={4100: lambda: case.packet(late)})
    case.view()


def build_zeroden(case):
    case.prompt_tlast = "view"

    def zero_first(slab):
        slab[0][:, :] = 0
        slab[1][:64, :] = 0

    def zero_second(slab):
        slab[2][:, :64] = 0
        slab[3][40:90, :] = 0

    case.packet(case.settings(0, 0, 0b1111))
    case.view(case.slab(zero_first))
    case.packet(case.settings(35, 0, 0b1111))
    case.view(case.slab(zero_second))


def build_drain(case):
    # lane 0 is left out of the later views, so that the merge starts a ray on another lane
    for degrees, k, mask in zip([45, 0, -45], [2, 5, 1], [0b1111, 0b0110, 0b1010]):
        case.packet(case.settings(degrees, k, mask))
        case.view()


def build_mbist_mid(case):
    # the second view's largest additive terms at k = 15 give denominators of 2^31 and more
    case.large_additive = 1
    simple_case(case, [15, -35], [3, 15], 0b1111)


BUILDERS = {
    "workload": (build_workload, 101),
    "partial": (build_partial, 102),
    "idle": (build_idle, 103),
    "sweep": (build_sweep, 104),
    "backpressure": (build_backpressure, 105),
    "reset_pre": (build_reset_pre, 106),
    "reset": (build_reset, 107),
    "config": (build_config, 108),
    "drain": (build_drain, 109),
    "zeroden": (build_zeroden, 110),
    "mbist_mid": (build_mbist_mid, 111),
}


# prompts and files

def make_prompts(case, views):
    counts = [2048 * len(view.settings.lanes()) for view in views]
    total = sum(counts)
    prompts, additive = case.prompts(total)
    if case.name == "zeroden":
        # zero prompts and zero additive terms, so that P = 0 and D = 0 both occur
        prompts[case.rng.random(total) < 0.3] = 0
        additive[case.rng.random(total) < 0.5] = 0
    if case.large_additive is not None:
        # set a fifth of one view's additive terms to the largest value
        first = sum(counts[:case.large_additive])
        chosen = case.rng.random(counts[case.large_additive]) < 0.2
        additive[first:first + counts[case.large_additive]][chosen] = 0xFFFF
    last = np.zeros(total, dtype=np.int64)
    if case.prompt_tlast == "random":
        last[case.rng.random(total) < 0.001] = 1
    else:
        last[np.cumsum(counts) - 1] = 1
    return prompts, additive, last


def check_views(case, views):
    if len(views) != len(case.expected):
        raise AssertionError(f"{case.name}: {len(views)} views parsed, {len(case.expected)} built")
    for number, (view, (settings, slab)) in enumerate(zip(views, case.expected)):
        parsed = view.settings
        same = (parsed.t_int, parsed.s_int, parsed.k, parsed.mask) == \
            (settings.t_int, settings.s_int, settings.k, settings.mask)
        if not same or not np.array_equal(parsed.weights, settings.weights):
            raise AssertionError(f"{case.name}: view {number} settings differ from the intended ones")
        if not np.array_equal(view.slab, slab):
            raise AssertionError(f"{case.name}: view {number} image differs")


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("bin*.hex"):
        stale.unlink()

    # parse the stream exactly as the block must
    tuser = np.array([beat[0] for beat in case.beats])
    tlast = np.array([beat[1] for beat in case.beats])
    words = np.stack([beat[2] for beat in case.beats])
    views = model.parse_stream(tuser, tlast, words)
    check_views(case, views)

    # run the model
    prompts, additive, prompt_last = make_prompts(case, views)
    lane_bins, ratios, ratio_last = model.run(views, prompts, additive)

    # write image beats: {2'b0, tlast, tuser, tdata}
    with open(folder / "img.hex", "w") as output:
        for user, last, beat in case.beats:
            output.write(f"{2 * last + user:x}" + "".join(f"{int(word):04x}" for word in beat[::-1]) + "\n")

    # write prompts and ratios: {3'b0, tlast, tdata}
    with open(folder / "prm.hex", "w") as output:
        for prompt, add, last in zip(prompts, additive, prompt_last):
            output.write(f"{int(last):x}{int(add):04x}{int(prompt):04x}\n")
    with open(folder / "rat.hex", "w") as output:
        for bits, last in zip(ratios, ratio_last):
            output.write(f"{int(last):x}{int(bits):08x}\n")

    # write lane bins of enabled views
    for lane in range(model.LANES):
        if lane_bins[lane].size:
            with open(folder / f"bin{lane}.hex", "w") as output:
                output.write("".join(f"{int(value):06x}\n" for value in lane_bins[lane]))

    # write counts and a view summary
    with open(folder / "count.txt", "w") as output:
        output.write(f"{len(case.beats)} {len(prompts)} {len(ratios)}\n")
    with open(folder / "views.txt", "w") as output:
        output.write("view t_int s_int k mask\n")
        for number, view in enumerate(views):
            settings = view.settings
            output.write(f"{number} {settings.t_int} {settings.s_int} {settings.k} {settings.mask:04b}\n")

    zero_prompt = int(np.sum(prompts == 0))
    zero_ratio = int(np.sum(ratios == 0))
    return len(views), len(case.beats), len(prompts), len(ratios), zero_prompt, zero_ratio


def generate(name, folder):
    builder, seed = BUILDERS[name]
    case = Case(name, seed)
    builder(case)
    return write_case(case, folder)


def main():
    start = time.time()
    arguments = sys.argv[1:]
    target = CASES
    if arguments[:1] == ["--out"]:
        target = pathlib.Path(arguments[1])
        arguments = arguments[2:]
    names = arguments or list(BUILDERS)
    print(f"TOF_TAPS {model.TOF_TAPS}, FRAC_BITS {model.FRAC_BITS}, GUARD_BITS {model.GUARD_BITS}")
    print(f"{'case':14s} {'views':>5s} {'beats':>7s} {'prompts':>7s} {'ratios':>7s} {'P=0':>6s} {'+0.0':>6s}")
    for name in names:
        figures = generate(name, target / name)
        print(f"{name:14s} " + " ".join(f"{value:>{width}d}" for value, width in
                                        zip(figures, (5, 7, 7, 7, 6, 6))))
    print(f"wrote {len(names)} cases to {target} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
