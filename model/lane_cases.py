"""Lane cases: stimulus and expected outputs of bcl_lane runs."""

import math

from bcl_lane import BACKGROUND, CONFIG_RESET, Lane, decode_centroid, unpack_state
from lane_case import LaneCase
from lane_stream import Stream
from well_data import Source, centroid_word, default_centroids, pack


def config_words(gate_width=40, fit_tol=10, min_len=2, start_thr=40, end_thr=20,
                 min_photons=16, r_min=64, r_max=4032):
    return (
        (min_len & 0xF) << 16 | (fit_tol & 0xFF) << 8 | (gate_width & 0xFF),
        (end_thr & 0x3FF) << 16 | (start_thr & 0x3FF),
        min_photons & 0x7FF,
        (r_max & 0xFFF) << 16 | (r_min & 0xFFF),
    )


def region_centroids(region):
    """Default centroids moved a little per region, so a wrong region tag shows."""
    words = []
    for word in default_centroids():
        lifetime_value = (word & 0xFFFF) + 3 * region
        intensity = (word >> 16) + 5 * region
        words.append((intensity & 0xFFFF) << 16 | (lifetime_value & 0xFFFF))
    return words


def start(case, words=CONFIG_RESET):
    case.config_all(0, words)
    case.config_all(1, words)


def rows(frame, wells, counts_of):
    return (frame, [(index, counts_of(index)) for index in wells])


# lane_fit


CORNER_SEQUENCES = [
    [pack((0, 0, 0, 0))] * 3,
    [pack((200, 0, 0, 0))] * 3,
    [pack((60, 60, 60, 60))] * 3,
    [pack((0, 0, 0, 200))] * 3,
    [pack((255, 255, 255, 255))] * 3,
    [pack((255, 0, 0, 0))] * 3,
    [pack((255, 255, 0, 0)), pack((0, 0, 255, 255)), pack((255, 255, 0, 0))],
    [pack((5, 5, 3, 2)), pack((0, 0, 0, 0)), pack((1, 0, 0, 0))],
    [pack((6, 5, 3, 2)), pack((0, 0, 0, 0)), pack((0, 0, 0, 0))],
    [pack((1, 0, 0, 0)), pack((0, 1, 0, 0)), pack((0, 0, 0, 1))],
    [pack((0, 255, 0, 0)), pack((0, 0, 255, 0)), pack((0, 255, 255, 0))],
    [pack((150, 40, 10, 3)), pack((0, 0, 0, 0)), pack((0, 0, 0, 0))],
    [pack((16, 0, 0, 0)), pack((0, 0, 0, 16)), pack((8, 8, 0, 0))],
    [pack((100, 100, 100, 99)), pack((100, 99, 100, 100)), pack((99, 100, 100, 100))],
    [pack((255, 1, 0, 0)), pack((255, 254, 253, 252)), pack((1, 2, 3, 255))],
    [pack((128, 64, 32, 16)), pack((128, 64, 32, 16)), pack((128, 64, 32, 16))],
]


def fit_phase(case, stream, source, frame, region_base, words, frames=3, random_wells=48):
    """Corner wells, uniform random counts and dye frames under one configuration."""
    case.wait()
    case.config_all(0, words)
    case.config_all(1, words)
    wells = list(range(region_base * 64, region_base * 64 + 64 + random_wells + 16))
    corner = {wells[i]: sequence for i, sequence in enumerate(CORNER_SEQUENCES)}
    uniform = {}
    for index in wells[len(CORNER_SEQUENCES):len(CORNER_SEQUENCES) + random_wells]:
        uniform[index] = [pack([source.randint(0, 255) >> source.randint(0, 7) for _ in range(4)]) for _ in range(frames)]
    sequence = []
    for step in range(frames):
        items = []
        for index in wells:
            if index in corner:
                counts = corner[index][step % 3]
            elif index in uniform:
                counts = uniform[index][step]
            else:
                counts = source.dye_frame(source.randint(0, 3), 0.3 + source.random() * 1.6)
            items.append((index, counts))
        sequence.append((frame + step, items))
    stream.frames(sequence)
    return frame + frames


def classifier_phase(case, source, frame, region, words):
    """One region classified against a special centroid set."""
    case.wait()
    case.load(0, region, words)
    case.load(1, region, words)
    for step in range(2):
        for index in range(region * 64, region * 64 + 64):
            kind = index % 6
            if kind == 0:
                counts = source.background_frame()
            elif kind == 5:
                counts = pack([source.randint(0, 255) for _ in range(4)])
            else:
                counts = source.dye_frame(kind - 1, 0.2 + source.random() * 1.8)
            case.well_frame(index, (index + step) & 1, frame + step, counts)
    return frame + 2


def lane_fit(folder):
    case = LaneCase("lane_fit")
    source = Source(101)
    start(case)
    stream = Stream(case, region_centroids)
    frame = 0
    frame = fit_phase(case, stream, source, frame, 0, config_words())
    frame = fit_phase(case, stream, source, frame, 2, config_words(gate_width=255, fit_tol=0, min_photons=0, r_min=0, r_max=4095))
    frame = fit_phase(case, stream, source, frame, 4, config_words(gate_width=1, fit_tol=255, min_photons=2047, r_min=2048, r_max=2048))
    frame = fit_phase(case, stream, source, frame, 6, config_words(gate_width=0, fit_tol=3, min_photons=1, r_min=1000, r_max=1100))
    frame = fit_phase(case, stream, source, frame, 8, config_words(gate_width=100, fit_tol=1, min_photons=300, r_min=1, r_max=4094))
    frame = fit_phase(case, stream, source, frame, 10, config_words(gate_width=40, fit_tol=0, min_photons=16, r_min=64, r_max=4032), frames=6)

    # Classifier corners
    case.wait()
    start(case)
    same = [centroid_word(40, 100)] * 5
    frame = classifier_phase(case, source, frame, 12, same)
    far = [0xFFFFFFFF, 0x00000000, 0xFFFF0000, 0x0000FFFF, centroid_word(60, 4)]
    frame = classifier_phase(case, source, frame, 13, far)
    dye_background_tie = [centroid_word(30, 20), 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, centroid_word(30, 20)]
    frame = classifier_phase(case, source, frame, 14, dye_background_tie)
    dye_tie = [0xFFFFFFFF, 0xFFFFFFFF, centroid_word(50, 120), centroid_word(50, 120), centroid_word(60, 4)]
    frame = classifier_phase(case, source, frame, 15, dye_tie)
    wide = [centroid_word(18, 120), 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF]
    frame = classifier_phase(case, source, frame, 16, wide)
    fractions = [0x078F012F, 0x04BF020F, 0x0A0F033F, 0x05FF055F, 0x004F03CF]
    frame = classifier_phase(case, source, frame, 17, fractions)
    frame = classifier_phase(case, source, frame, 18, default_centroids())
    return case.write(folder)


# Constructed wells


def ideal_counts(tau, photons):
    """Gate counts of an exact truncated exponential, summing to photons."""
    ratio = math.exp(-40.0 / tau)
    weights = [ratio ** i for i in range(4)]
    shares = [photons * weight / sum(weights) for weight in weights]
    counts = [int(share) for share in shares]
    order = sorted(range(4), key=lambda i: counts[i] - shares[i])
    for i in order[:photons - sum(counts)]:
        counts[i] += 1
    return [min(255, count) for count in counts]


class Planner:
    """Picks gate counts for one well so that each frame does what a case needs."""

    def __init__(self, index, words, centroids):
        self.index = index
        self.centroids = [decode_centroid(word) for word in centroids]
        self.lane = Lane()
        for address, data in enumerate(words):
            self.lane.cfg_write(0, address, data)
            self.lane.cfg_write(1, address, data)
        self.plan = []

    def fixed(self, counts):
        word = counts if isinstance(counts, int) else pack(counts)
        self.lane.process(self.index, len(self.plan), word, self.centroids)
        self.plan.append(word)
        return self

    def find(self, photons, predicate):
        for total in photons:
            for tau in (32.0, 18.0, 52.0, 85.0, 25.0, 40.0, 65.0, 120.0, 10.0):
                word = pack(ideal_counts(tau, total))
                saved = self.lane.state[self.index]
                result = self.lane.process(self.index, len(self.plan), word, self.centroids)
                after = unpack_state(self.lane.state[self.index])
                if predicate(result, after):
                    self.plan.append(word)
                    return self
                self.lane.state[self.index] = saved
        raise ValueError(f"no counts found for well {self.index} frame {len(self.plan)}")


def opens(result, after):
    return result.best != BACKGROUND and after["in_pulse"] == 1


def constructed_pulse(kind, index, words, centroids, source):
    planner = Planner(index, words, centroids)
    quiet = (1, 1, 1, 1)
    planner.fixed(quiet)
    if kind == 0:
        # Dye pulse ending in a frame below min_photons (dim)
        planner.find(range(70, 90), lambda r, a: opens(r, a) and r.dye == 1)
        planner.find(range(20, 30), lambda r, a: a["in_pulse"] == 1 and r.best == BACKGROUND)
        planner.find([0, 1, 2], lambda r, a: r.dim and r.call is not None)
    elif kind == 1:
        # Pulse whose middle frames are nearest background
        planner.find(range(70, 90), lambda r, a: opens(r, a) and r.dye == 1 and r.margin > 20)
        planner.find(range(20, 30), lambda r, a: a["in_pulse"] == 1 and r.best == BACKGROUND and r.margin == 0)
        planner.find(range(20, 30), lambda r, a: a["in_pulse"] == 1 and r.best == BACKGROUND and r.margin == 0)
        planner.find(range(0, 10), lambda r, a: r.call is not None)
    elif kind == 2:
        # Pulse that opens with the smallest margins
        planner.find(range(40, 90), lambda r, a: opens(r, a) and r.margin <= 1)
        planner.find(range(40, 90), lambda r, a: a["in_pulse"] == 1 and r.margin <= 2)
        planner.find(range(0, 10), lambda r, a: r.call is not None)
    elif kind == 3:
        # Short pulse, one frame
        planner.find(range(100, 130), opens)
        planner.find(range(0, 10), lambda r, a: r.short_pulse)
    elif kind == 4:
        # Base changes to the dye with the larger margin, and stays on an equal margin
        planner.find(range(60, 80), lambda r, a: opens(r, a) and r.dye == 1)
        planner.find(range(150, 170), lambda r, a: a["base"] == 2 and r.dye == 2)
        planner.find(range(60, 80), lambda r, a: a["base"] == 2 and r.dye == 1)
        planner.find(range(0, 10), lambda r, a: r.call is not None)
    elif kind == 5:
        # Two pulses back to back
        planner.fixed(source.dye_frame(3)).fixed(source.dye_frame(3))
        planner.find(range(0, 10), lambda r, a: a["in_pulse"] == 0)
        planner.fixed(source.dye_frame(0)).fixed(source.dye_frame(0))
        planner.find(range(0, 10), lambda r, a: a["in_pulse"] == 0)
    elif kind == 6:
        # Saturated gates in a pulse
        planner.fixed((255, 255, 120, 40)).fixed((255, 200, 90, 30)).fixed((255, 255, 255, 255))
        planner.fixed(quiet)
    elif kind == 7:
        # Intensity exactly start_thr opens, exactly end_thr continues, one less ends
        planner.find(range(25, 35), lambda r, a: a["in_pulse"] == 0)
        planner.find([40], opens)
        planner.find([20], lambda r, a: a["in_pulse"] == 1)
        planner.find([19], lambda r, a: r.call is not None)
    elif kind == 8:
        # Intensity one below start_thr never opens, even nearest a dye
        planner.find(range(25, 35), lambda r, a: a["in_pulse"] == 0)
        planner.find([39], lambda r, a: r.best != BACKGROUND and a["in_pulse"] == 0)
        planner.find([39], lambda r, a: r.best != BACKGROUND and a["in_pulse"] == 0)
    elif kind == 9:
        # Dim gaps inside a long pulse
        for _ in range(3):
            planner.fixed(source.dye_frame(2)).fixed(source.dye_frame(2, 0.15))
        planner.fixed(quiet)
    elif kind == 10:
        # Pulse open at the end of the run, no call
        planner.fixed(quiet).fixed(source.dye_frame(1)).fixed(source.dye_frame(1))
    else:
        for dye in range(4):
            planner.fixed(source.dye_frame(dye))
        planner.fixed(quiet)
    return planner.plan


# lane_pulse


def pulse_wells(source, wells, frames, **schedule):
    labels = {index: source.schedule(frames, **schedule) for index in wells}
    return labels


def lane_pulse(folder):
    case = LaneCase("lane_pulse")
    source = Source(202)
    stream = Stream(case, region_centroids)
    # min_photons above end_thr, so a pulse can end in a frame without a fit
    words = config_words(min_photons=48)
    start(case, words)

    wells = list(range(0, 512))
    frames = 14
    labels = pulse_wells(source, wells, frames)
    special = list(range(512, 560))
    constructed = {}
    for offset, index in enumerate(special):
        constructed[index] = constructed_pulse(offset % 12, index, words, region_centroids(index >> 6), source)

    sequence = []
    for frame in range(frames):
        items = [(index, source.frame_from_label(labels[index][frame])) for index in wells]
        for index in special:
            plan = constructed[index]
            items.append((index, plan[frame] if frame < len(plan) else source.background_frame()))
        sequence.append((frame, items))
    stream.frames(sequence)

    # min_len 0 and 1, start_thr 0, end_thr 0, frame numbers wrapping at 512
    phases = [
        config_words(min_len=1),
        config_words(min_len=0, start_thr=60, end_thr=60),
        config_words(start_thr=0, end_thr=0),
        config_words(start_thr=0, end_thr=0),
        config_words(min_len=5),
        config_words(min_len=15, end_thr=30),
        config_words(),
        config_words(min_len=3),
    ]
    wells = list(range(1024, 1024 + 192))
    labels = pulse_wells(source, wells, len(phases), start_probability=0.45)
    sequence = []
    for step, words in enumerate(phases):
        frame = (508 + step) & 0x1FF
        stream.configs[frame] = words
        sequence.append((frame, [(index, source.frame_from_label(labels[index][step])) for index in wells]))
    stream.frames(sequence)
    return case.write(folder)


# lane_config


def random_config(source):
    return config_words(
        gate_width=source.randint(20, 90),
        fit_tol=source.choice([0, 1, 4, 10, 30, 255]),
        min_len=source.randint(0, 4),
        start_thr=source.randint(25, 70),
        end_thr=source.randint(8, 35),
        min_photons=source.choice([0, 8, 16, 40, 120]),
        r_min=source.randint(16, 600),
        r_max=source.randint(3000, 4095),
    )


def lane_config(folder):
    case = LaneCase("lane_config")
    source = Source(303)
    stream = Stream(case, region_centroids)
    start(case, random_config(source))
    wells = list(range(0, 256))
    frames = 16
    labels = pulse_wells(source, wells, frames, start_probability=0.35)
    sequence = []
    for frame in range(frames):
        stream.configs[frame] = random_config(source)
        sequence.append((frame, [(index, source.frame_from_label(labels[index][frame])) for index in wells]))
    stream.frames(sequence)

    # Frames of 24 well-frames: the next copy is written only once the lane is empty
    wells = list(range(1600, 1624))
    labels = pulse_wells(source, wells, 6, start_probability=0.5)
    sequence = []
    for step in range(6):
        frame = 16 + step
        stream.configs[frame] = random_config(source)
        sequence.append((frame, [(index, source.frame_from_label(labels[index][step])) for index in wells]))
    stream.frames(sequence)
    return case.write(folder)


# lane_cset


def rotated_centroids(region):
    """Region-specific centroids: the dye order rotates with the region."""
    base = default_centroids()
    shift = (region + 1) % 4
    dyes = base[shift:4] + base[:shift]
    words = []
    for position, word in enumerate(dyes + [base[4]]):
        words.append(word + (region << 4) + (region << 20) if position < 4 else word)
    return words


def lane_cset(folder):
    case = LaneCase("lane_cset")
    source = Source(404)
    start(case)
    stream = Stream(case, rotated_centroids)

    # Regions in shuffled order, sizes from 1 to 64 well-frames
    sequence = []
    for frame in range(10):
        regions = list(range(32))
        source.shuffle(regions)
        items = []
        for region in regions[:6]:
            count = source.choice([1, 3, 17, 33, 40, 64])
            indices = sorted(source.rng.sample(range(64), count))
            for offset in indices:
                items.append((region * 64 + offset, source.dye_frame(source.randint(0, 3), 0.4 + source.random())))
        sequence.append((frame, items))
    stream.frames(sequence)

    # A well-frame that arrives before its set is loaded waits for it
    case.wait()
    case.clear()
    case.well_frame(20 * 64 + 5, 1, 10, source.dye_frame(2))
    case.load(1, 20, rotated_centroids(20))
    case.load(0, 21, rotated_centroids(21))
    case.well_frame(21 * 64 + 7, 0, 10, source.dye_frame(1))
    case.well_frame(20 * 64 + 6, 1, 10, source.dye_frame(3))

    # Both sets tagged with one region, different contents: the set bit decides
    case.wait()
    case.load(0, 9, rotated_centroids(9))
    case.load(1, 9, rotated_centroids(11))
    for step in range(4):
        for offset in range(64):
            case.well_frame(9 * 64 + offset, (offset >> step) & 1, 11 + step, source.dye_frame(offset % 4, 0.5 + source.random()))

    # A set loaded for another region makes the well-frame wait
    case.wait()
    case.load(0, 3, rotated_centroids(3))
    case.well_frame(4 * 64 + 1, 0, 15, source.dye_frame(0))
    case.load(0, 4, rotated_centroids(4))

    # cl_clear, then reload with the stream from region 0
    case.wait()
    case.clear()
    stream.restart()
    sequence = []
    wells = list(range(0, 640))
    labels = pulse_wells(source, wells, 3)
    for step in range(3):
        sequence.append((16 + step, [(index, source.frame_from_label(labels[index][step])) for index in wells]))
    stream.frames(sequence)

    # A reset unloads both sets: set 0, loaded before it, holds other centroids than the load after
    # it, and a region 0 well-frame waits for that load although the set's region tag reads 0 again
    case.wait()
    case.ready_pattern(255)
    case.load(0, 6, rotated_centroids(6))
    case.idle(40)
    case.wait()
    case.reset(3)
    start(case)
    for dye in range(4):
        counts = source.dye_frame(dye)
        if stale_class(counts, rotated_centroids(6)) != stale_class(counts, rotated_centroids(0)):
            break
    else:
        raise ValueError("lane_cset: no well-frame tells the centroids of set 0 before and after the reset")
    case.well_frame(9, 0, 20, counts)
    # Longer than the lane's latency, so that a well-frame taken too early is classified before the load
    case.idle(100)
    case.load(0, 0, rotated_centroids(0))
    case.wait()
    return case.write(folder)


def stale_class(counts, words):
    """Class of a well-frame from the initial state under the reset configuration and the given centroids."""
    return Lane().process(9, 0, counts, [decode_centroid(word) for word in words]).best


# lane_reset


def lane_reset(folder):
    case = LaneCase("lane_reset")
    source = Source(707)
    wells = list(range(0, 128))
    labels = pulse_wells(source, wells, 12, start_probability=0.5)

    def play(stream, first):
        sequence = []
        for frame in range(first, first + 4):
            sequence.append((frame, [(index, source.frame_from_label(labels[index][frame])) for index in wells]))
        stream.frames(sequence)

    start(case)
    stream = Stream(case, region_centroids)
    play(stream, 0)

    # A well-frame taken in the cycle before the reset is lost: first with clk stopped, so that no rising
    # edge falls inside the reset, then with clk running
    for step, clock_stopped in enumerate((True, False)):
        case.wait()
        case.reset(4, clock_stopped=clock_stopped, dropped=(5 + step, 0, 4 + 4 * step, source.dye_frame(1)))
        start(case)
        stream.restart()
        play(stream, 4 + 4 * step)

    # A reset while st_clamped is high, with clk running: the pulse counts once and must not outlast the reset.
    # All photons in gate 3 drive r to r_max whatever the well's previous frame held.
    case.wait()
    case.reset_at_clamp((stream.region * 64 + 9, stream.cset, 12, pack((0, 0, 0, 255))), 4)
    start(case)
    return case.write(folder)


# lane_backpressure


def lane_backpressure(folder):
    case = LaneCase("lane_backpressure")
    source = Source(505)
    stream = Stream(case, region_centroids)
    start(case, config_words(min_len=1))
    # Bright and dark frames alternate, so every dark frame ends a pulse with a call
    phases = [
        (255, list(range(0, 256)), 2),
        (32, list(range(0, 256)), 2),
        (4, list(range(256, 384)), 2),
        (1, list(range(384, 400)), 2),
        (128, list(range(0, 512)), 2),
        (200, list(range(512, 768)), 2),
        (255, list(range(0, 256)), 2),
    ]
    frame = 0
    for probability, wells, frames in phases:
        case.ready_pattern(probability)
        sequence = []
        for step in range(frames):
            items = []
            for index in wells:
                if (frame + step) % 2 == 0:
                    counts = source.dye_frame(index % 4, 0.8 + 0.4 * source.random())
                else:
                    counts = source.background_frame()
                items.append((index, counts))
            sequence.append((frame + step, items))
        stream.frames(sequence)
        frame += frames
    case.ready_pattern(255)
    return case.write(folder)


# lane_scoreboard


def lane_scoreboard(folder):
    case = LaneCase("lane_scoreboard")
    source = Source(606)
    start(case)
    words = region_centroids(0)
    case.load(0, 0, words)
    case.load(1, 1, region_centroids(1))
    frame_of = {}

    def send(index, counts):
        frame = frame_of.get(index, 0)
        frame_of[index] = frame + 1
        case.well_frame(index, index >> 6, frame & 0x1FF, counts)

    def pulse_counts(step):
        return source.dye_frame(step % 4) if step % 5 != 4 else source.background_frame()

    # Same index repeated back to back
    for run in range(2, 9):
        index = run
        for step in range(run * 3):
            send(index, pulse_counts(step))
    # Two and three indices interleaved
    for step in range(40):
        send(10 + step % 2, pulse_counts(step // 2))
    for step in range(60):
        send(12 + step % 3, pulse_counts(step // 3))
    # Repeats at every distance from 1 to 30
    for distance in range(1, 31):
        group = [16 + (offset % 40) for offset in range(distance)]
        for repeat in range(3):
            for index in group:
                send(index, pulse_counts(repeat))
    # Same index in both regions and sets, alternating
    for step in range(40):
        send(64 + 5 if step % 2 else 5, pulse_counts(step))
    # One well in a pulse for 600 frames: len saturates at 511 and the frame wraps
    for step in range(600):
        send(63, source.dye_frame(2))
    send(63, source.background_frame())
    # Random indices from a small pool
    pool = list(range(100, 108))
    for step in range(400):
        index = source.choice(pool)
        send(index, source.frame_from_label(None if source.random() < 0.4 else (source.randint(0, 3), 1.0)))
    return case.write(folder)


LANE_CASES = [lane_fit, lane_pulse, lane_config, lane_cset, lane_reset, lane_backpressure, lane_scoreboard]
