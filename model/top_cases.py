"""Top cases: stimulus and expected calls of kinnow_bcl runs."""

from bcl_top import (ADAPT, CENTROID_BASE, CLAMP, COUNTERS, CTRL, GATE, MINPH,
                     REGISTERS, STATUS, SUMS_BASE, THRESH)
from lane_cases import config_words, random_config, region_centroids, rotated_centroids
from top_case import TopCase
from well_data import Source, pack

WELLS = 8192
ENABLE = 0x1
ADAPT_ON = 0x2
CLEAR_COUNTERS = 0x100
LINK_PS = 10000


def centroid_address(region, c):
    return CENTROID_BASE + 4 * (region * 8 + c)


def sums_address(region, c, high=False):
    return SUMS_BASE + 8 * (region * 8 + c) + (4 if high else 0)


def write_centroids(case, centroids_for, regions=range(32), skip_last=False):
    pairs = [(region, c) for region in regions for c in range(5)]
    if skip_last:
        pairs = pairs[:-1]
    for region, c in pairs:
        case.write(centroid_address(region, c), centroids_for(region)[c])


def write_config(case, words):
    for address, data in zip((GATE, THRESH, MINPH, CLAMP), words):
        case.write(address, data)


def setup(case, centroids_for=region_centroids, ctrl=ENABLE, words=None):
    write_centroids(case, centroids_for)
    if words is not None:
        write_config(case, words)
    case.write(CTRL, ctrl)


def make_frames(source, frames, wells=WELLS, **schedule):
    """Gate count words per frame and well, from per-well pulse schedules."""
    labels = [source.schedule(frames, **schedule) for _ in range(wells)]
    return [[source.frame_from_label(labels[well][frame]) for well in range(wells)] for frame in range(frames)]


def read_centroids(case, regions):
    for region in regions:
        for c in range(5):
            case.read(centroid_address(region, c))


def read_sums(case, regions):
    for region in regions:
        for c in range(5):
            case.read(sums_address(region, c))
            case.read(sums_address(region, c, high=True))


def read_registers(case):
    for address in sorted(REGISTERS) + [STATUS]:
        case.read(address)
    case.counters()


# top_reset


def top_reset(folder):
    case = TopCase("top_reset")
    source = Source(1001)
    frames = make_frames(source, 2)
    case.wait_init()
    read_registers(case)
    # min_len 1, so that frame 1 ends pulses with calls
    setup(case, words=config_words(min_len=1))
    case.read(STATUS)
    # Frame 0 after reset: no pulse is open, so no call can end
    case.frame(frames[0])
    case.wait_calls()
    case.counters()
    case.frame(frames[1])
    case.wait_calls()
    case.counters()

    # An access in the first cycle after reset, then init
    case.reset(100)
    case.read(GATE)
    case.write(THRESH, config_words(start_thr=45, end_thr=18)[1])
    case.read(THRESH)
    case.read(STATUS, print_only=True)
    case.wait_init()
    read_registers(case)

    # Enable without all 160 centroid words: beats are discarded
    case.write(CTRL, ENABLE)
    case.frame(frames[0][:64])
    write_centroids(case, region_centroids, skip_last=True)
    case.read(STATUS)
    case.frame(frames[1][:64])
    case.counters()
    write_centroids(case, region_centroids, regions=[31])
    case.read(STATUS)

    # Frame 0 again from the initial state, then calls in frames 1 and 2
    frames = make_frames(source, 3)
    case.frame(frames[0])
    case.wait_calls()
    case.read(STATUS)
    case.counters()
    case.frame(frames[1])
    case.frame(frames[2])
    case.wait_calls()
    case.counters()

    # Reset in the middle of a running frame: every centroid word counts as unwritten again
    source = Source(1011)
    frames = make_frames(source, 3)
    case.frame(frames[0][:3000])
    case.wait_calls()
    case.read(STATUS)
    case.reset(100)
    case.wait_init()
    case.read(STATUS)
    # Enable without rewriting: beats with and without rd_sof are discarded and no counter moves
    case.write(CTRL, ENABLE)
    case.read(CTRL)
    case.frame(frames[0][3000:3400], sof=False)
    case.frame(frames[1])
    case.idle(100)
    case.read(STATUS)
    case.counters()
    # All 160 words again, other values: enable takes effect at the next rd_sof, not before
    write_centroids(case, rotated_centroids)
    case.read(STATUS)
    case.frame(frames[0][3400:3800], sof=False)
    case.idle(100)
    case.counters()
    case.frame(frames[1])
    case.read(STATUS)
    case.frame(frames[2])
    case.wait_calls()
    case.counters()

    # Resets that fall 1 to 16 clk cycles into a centroid or sums window access, so at every step
    # from the offer of its address to its answer (about 13 cycles): the access is dropped, and
    # after the init sweep the window answers each access with its own word
    for delay in range(1, 17):
        word = (delay * 7) % 5
        case.reset_into_next(delay)
        if delay % 3 == 0:
            address = centroid_address(31, word)
            case.write(address, case.top.centroid_memory[(address - CENTROID_BASE) >> 2])
        elif delay % 3 == 1:
            case.read(centroid_address(delay, word))
        else:
            case.read(sums_address(delay, word, high=delay % 2 == 0))
        case.wait_init()
        case.read(centroid_address(delay, (word + 1) % 5))
        case.read(sums_address(delay, word))
        case.read(centroid_address(31 - delay, word))

    # Last, resets while the lanes' st_clamped pulses are high. All photons in gate 3 clamp every record,
    # as CLAMPED shows after 48 beats. Each rst_n falls 8 to 11 cycles after the last of 64 more beats,
    # while all four lanes still hold records, in each of the four cycles of the lanes' window in turn,
    # so one reset lands on a pulse. No counter may move after a release.
    # The beats stay in region 0 and make no call, so a reset cuts off neither a region close nor a call.
    calls = len(case.expected)
    clamping = [pack((0, 0, 0, 255))] * 224
    for window in range(4):
        setup(case)
        case.frame(clamping[:96])
        case.idle(200)
        case.counters()
        case.frame(clamping[96:], sof=False)
        case.reset_into_next(8, window=window)
        case.idle(100)
        case.wait_init()
        case.counters()
    if len(case.expected) != calls:
        raise ValueError("top_reset: the beats before a reset at a clamp pulse make calls")
    return case.write_files(folder)


# top_config


def top_config(folder):
    case = TopCase("top_config")
    source = Source(1002)
    count = 6
    frames = make_frames(source, count, start_probability=0.35)
    case.wait_init()
    setup(case, words=random_config(source))
    for frame in range(count):
        words = frames[frame]
        # The next frame's configuration is written in the middle of this one
        case.frame(words[:4096])
        following = random_config(source)
        if frame % 2:
            write_config(case, following)
        else:
            # Byte by byte, lowest byte last
            for address, data in zip((GATE, THRESH, MINPH, CLAMP), following):
                for byte in (3, 2, 1, 0):
                    case.write(address, data, 1 << byte)
        for address in (GATE, THRESH, MINPH, CLAMP):
            case.read(address)
        case.frame(words[4096:], sof=False)
    case.wait_calls()
    case.counters()
    return case.write_files(folder)


# top_pulses


def top_pulses(folder):
    case = TopCase("top_pulses", link_ps=4000)
    source = Source(1003)
    frames = make_frames(source, 5, start_probability=0.35)
    case.wait_init()
    setup(case)
    case.ready(200)
    for words in frames:
        case.frame(words)
    case.wait_calls()
    case.counters()
    return case.write_files(folder)


# top_adapt


def offset_centroids(region):
    """Dye centroids 12 units too long and 20 units too dim; background unchanged."""
    words = region_centroids(region)
    moved = []
    for c, word in enumerate(words):
        if c < 4:
            lifetime_value = (word & 0xFFFF) + 12 * 16
            intensity = (word >> 16) - 20 * 16
            word = intensity << 16 | lifetime_value
        moved.append(word)
    return moved


def top_adapt(folder):
    case = TopCase("top_adapt")
    source = Source(1004)
    count = 5
    frames = make_frames(source, count, start_probability=0.6, max_length=6)
    watched = [0, 7, 31]
    case.wait_init()
    case.write(ADAPT, 1)
    setup(case, offset_centroids, ctrl=ENABLE | ADAPT_ON)
    read_centroids(case, watched)
    # avg_shift per frame: 1, 1, 4, 0, 7 (acts as 4); the last frame runs without adapt
    shifts = [1, 1, 4, 0, 7]
    for frame in range(count):
        if frame == count - 1:
            case.write(CTRL, ENABLE)
        case.write(ADAPT, shifts[frame])
        case.read(ADAPT)
        case.frame(frames[frame])
        case.wait_calls()
        read_centroids(case, watched)
        read_sums(case, watched[:2])
    case.counters()
    return case.write_files(folder)


# top_short


def top_short(folder):
    case = TopCase("top_short")
    source = Source(1005)
    frames = make_frames(source, 9, start_probability=0.4)
    noise = [source.frame_from_label(None) for _ in range(64)]
    case.wait_init()

    # Beats before enable, with and without rd_sof, are discarded
    case.frame(noise)
    case.frame(noise, sof=False)
    case.counters()
    case.write(ADAPT, 2)
    setup(case, ctrl=ENABLE | ADAPT_ON)
    # Enabled but no rd_sof yet: still discarded
    case.frame(frames[0][1000:1040], sof=False)
    case.counters()

    # 300 beats, 1 beat and 4,095 beats
    case.frame(frames[0][:600])
    case.frame(frames[1][:2])
    # The 300-beat frame's region 2 was flushed before this beat was taken
    read_sums(case, [0, 2])
    read_centroids(case, [2])
    case.frame(frames[2][:2])
    # The 1-beat frame's region 0 was flushed before this beat was taken
    read_sums(case, [0])
    read_centroids(case, [0])
    case.frame(frames[2][2:8190], sof=False)
    # A full frame, five overrun beats, then the next frame
    case.frame(frames[3])
    for beat in range(5):
        case.beat(noise[2 * beat] | noise[2 * beat + 1] << 32)
    case.frame(frames[4])
    case.wait_calls()
    case.counters()
    case.read(STATUS)
    read_sums(case, [31])

    # Reset in the middle of a frame; the readout goes on without rd_sof
    case.frame(frames[5][:2000])
    case.reset(120, clear=True)
    case.frame(frames[5][2000:4000], sof=False)
    case.wait_init()
    case.read(STATUS)
    case.counters()
    case.write(ADAPT, 2)
    # min_len 1, so that frame 1 after the reset ends pulses with calls
    setup(case, ctrl=ENABLE | ADAPT_ON, words=config_words(min_len=1))
    case.frame(frames[5][4000:], sof=False)
    case.counters()
    # Frame 0 after the reset, then a frame with calls
    case.frame(frames[6])
    case.frame(frames[7])
    case.wait_calls()
    case.counters()
    read_centroids(case, [0, 1])

    # Short frames that end 1 to 16 beats into region 1, with adapt on: the flush of region 1
    # meets the close and the update of region 0 at every distance
    source = Source(1015)
    sweep = make_frames(source, 3, start_probability=0.4)
    for extra in range(1, 17):
        case.frame(sweep[extra % 3][:2 * (128 + extra)])
    # The same without adapt: the loader starts its next region as the flush closes region 1
    case.wait_calls()
    case.write(CTRL, ENABLE)
    for extra in range(1, 5):
        case.frame(sweep[extra % 3][:2 * (128 + extra)])
    case.wait_calls()
    case.write(CTRL, ENABLE | ADAPT_ON)

    # Enable cleared in mid-frame, then rd_sof before the frame's end: a short frame that stops the block
    case.frame(sweep[1][:2000])
    case.write(CTRL, ADAPT_ON)
    case.frame(sweep[1][2000:3000], sof=False)
    case.frame(sweep[2][:64])
    case.wait_calls()
    case.wait_status(0x2, 0x0)
    case.counters()
    read_sums(case, [0, 1, 7])
    read_centroids(case, [0, 1, 7])

    # A whole frame, then enable cleared before the next rd_sof, which stops the block
    case.write(CTRL, ENABLE | ADAPT_ON)
    case.frame(sweep[2])
    case.idle(100)
    case.write(CTRL, ADAPT_ON)
    case.read(STATUS)
    case.frame(sweep[0][:64])
    case.wait_calls()
    case.read(STATUS)
    case.counters()
    read_centroids(case, [0, 31])
    return case.write_files(folder)


# top_stale


def top_stale(folder):
    case = TopCase("top_stale")
    source = Source(1006)
    frames = make_frames(source, 5, start_probability=0.45)
    case.wait_init()
    setup(case)
    case.frame(frames[0])
    # Enable cleared in mid-frame: the frame runs to its end, then the block stops
    case.frame(frames[1][:4000])
    case.write(CTRL, 0)
    case.frame(frames[1][4000:], sof=False)
    case.wait_calls()
    case.wait_status(0x2, 0x0)
    case.read(STATUS)
    # Beats while stopped are discarded
    case.frame(frames[2][:64])
    case.counters()

    # New centroids while stopped; the next frame's region 0 must use them
    write_centroids(case, rotated_centroids)
    read_centroids(case, [0, 1])
    case.write(CTRL, ENABLE | ADAPT_ON)
    case.frame(frames[2])
    case.wait_calls()
    read_sums(case, [0, 1])
    read_centroids(case, [0])

    # Stop again with adapted centroids, rewrite region 0 only
    case.frame(frames[3][:2])
    case.write(CTRL, ADAPT_ON)
    case.frame(frames[3][2:], sof=False)
    case.wait_calls()
    case.wait_status(0x2, 0x0)
    read_centroids(case, [0])
    write_centroids(case, region_centroids, regions=[0])
    case.write(CTRL, ENABLE)
    case.frame(frames[4])
    case.wait_calls()
    read_sums(case, [0])
    read_centroids(case, [0, 1])
    case.counters()
    return case.write_files(folder)


# top_axi


UNMAPPED = (0x01C, 0x048, 0x04C, 0x100, 0x3FC)
HOST_WRITES_PER_REGION = 4


def top_axi(folder):
    case = TopCase("top_axi")
    source = Source(1007)
    frames = make_frames(source, 2, start_probability=0.35)
    case.wait_init()
    read_registers(case)

    # Unmapped and read-only addresses
    for address in UNMAPPED:
        case.read(address)
        case.write(address, 0xFFFFFFFF)
    for address in [STATUS] + sorted(COUNTERS) + [SUMS_BASE, SUMS_BASE + 4, 0xFFC]:
        case.write(address, 0x12345678)
    case.read(STATUS)
    case.counters()

    # Patterns, implemented bits, address bits 1:0 ignored
    for address in (GATE, THRESH, MINPH, CLAMP, ADAPT):
        for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
            case.write(address, pattern)
            case.read(address)
        case.write(address + 2, 0x00030201)
        case.read(address + 3)
    for pattern in (7, 5, 4, 2, 0xFFFFFFF8):
        case.write(ADAPT, pattern)
        case.read(ADAPT)
    case.write(CTRL, 0xFFFFFEFE)
    case.read(CTRL)
    case.write(CTRL, 0)
    case.read(CTRL)

    # Byte strobes
    for address in (GATE, THRESH, MINPH, CLAMP, CTRL):
        case.write(address, 0)
        for strobe in (1, 2, 4, 8, 5, 10, 0xE):
            case.write(address, 0xF7E6D5C4 ^ (strobe * 0x01010101), strobe)
            case.read(address)
    case.write(CTRL, 0)

    # Every centroid word, classes 5 to 7 included, some with partial strobes
    for index in range(256):
        value = source.randint(0, 0xFFFFFFFF)
        strobe = (1, 2, 4, 8, 0xF, 0x3)[index % 6]
        case.write(CENTROID_BASE + 4 * index, value, strobe)
        if index == 200:
            case.read(STATUS)
    case.read(STATUS)
    for index in range(256):
        case.read(CENTROID_BASE + 4 * index)

    # Running with AXI traffic between beats
    write_centroids(case, region_centroids)
    write_config(case, config_words(min_len=1))
    case.write(ADAPT, 3)
    case.write(CTRL, ENABLE)
    words = frames[0]
    for chunk in range(32):
        case.frame(words[chunk * 256:(chunk + 1) * 256], sof=chunk == 0)
        # BEATS counts beats as they enter the lanes, a few cycles after rd_
        case.idle(100)
        case.read(0x024)
        case.read(0x020)
        case.read(STATUS)
        case.read(0x028, print_only=True)
        case.write(centroid_address(chunk, 5 + chunk % 3), 0x1000 * chunk + 7)
        case.read(centroid_address(chunk, 5 + chunk % 3))
        case.read(centroid_address(chunk, chunk % 5))
        if chunk == 16:
            case.write(THRESH, config_words(start_thr=50, end_thr=25)[1])
        case.read(THRESH)
    case.frame(frames[1])
    case.wait_calls()
    case.counters()
    read_sums(case, [3])

    # Counter clear needs the strobe of byte 1
    case.write(CTRL, ENABLE | CLEAR_COUNTERS, 0x1)
    case.counters()
    case.write(CTRL, ENABLE | CLEAR_COUNTERS)
    case.read(CTRL)
    case.counters()

    # Host writes to centroid words of the region whose update is running, at offsets that
    # sweep the update; each word then holds the host's value or, if the write came before the
    # engine's read, the engine's step of it. Nothing runs later that would use these words.
    source = Source(1017)
    words = make_frames(source, 1, start_probability=0.5)[0]
    case.write(ADAPT, 2)
    case.write(CTRL, ENABLE | ADAPT_ON)
    met = []
    for region in range(32):
        case.frame(words[region * 256:(region + 1) * 256], sof=region == 0)
        # The first write waits 80 to 126 cycles after the region's last beat, about when the
        # update reaches class 0; the others follow back to back, in the engine's class order.
        for number in range(HOST_WRITES_PER_REGION):
            case.idle(80 + (region * 2) % 48 if number == 0 else 0)
            c = number + region // 16
            value = source.randint(0, 4095 * 16) | source.randint(0, 1020 * 16) << 16
            case.write(centroid_address(region, c), value)
            met.append((region, c))
    case.wait_calls()
    for region in range(32):
        for c in range(5):
            if (region, c) in met:
                case.read_either(centroid_address(region, c))
            else:
                case.read(centroid_address(region, c))
    return case.write_files(folder)


# top_backpressure


def top_backpressure(folder):
    case = TopCase("top_backpressure", link_ps=25000)
    source = Source(1008)
    count = 4
    frames = make_frames(source, count, start_probability=0.2)
    # Wells 0 to 1,023 are bright in even frames and dark in odd ones: a burst of calls
    for frame in range(count):
        for well in range(1024):
            if frame % 2 == 0:
                frames[frame][well] = source.dye_frame(well % 4, 0.8 + 0.4 * source.random())
            else:
                frames[frame][well] = source.background_frame()
    case.wait_init()
    setup(case, words=config_words(min_len=1))
    for frame, probability in enumerate((255, 64, 200, 32)):
        case.ready(probability)
        case.frame(frames[frame])
        if frame == 1:
            case.read(0x034, print_only=True)
    case.wait_calls()

    # Wells of lanes 0 and 1 from 6,144 on bright, then dark: a burst of calls at the end of a
    # frame fills the FIFO and stops lanes 0 and 1 alone, so the next frame's first beat waits
    # for them to take well-frames again
    source = Source(1018)
    tail = make_frames(source, 3, start_probability=0.2)
    for well in range(6144, WELLS):
        if well % 4 < 2:
            tail[0][well] = source.dye_frame(well % 4, 0.8 + 0.4 * source.random())
            tail[1][well] = source.background_frame()
    case.ready(255)
    case.frame(tail[0])
    case.wait_calls()
    case.ready(32)
    case.frame(tail[1])
    case.frame(tail[2][:256])
    case.wait_calls()
    case.ready(255)
    case.counters()
    return case.write_files(folder)


# top_drain


def top_drain(folder):
    """Short frames whose last beat comes after the lanes ran dry, right before the next rd_sof.
    When that rd_sof reaches the frame control, the beat's two well-frames still sit in the lane
    slices and the lanes report nothing pending; the drain must wait for the slices as well, so
    that the flush closes the region with the beat's records in its sums."""
    case = TopCase("top_drain")
    source = Source(1019)
    frames = make_frames(source, 3, start_probability=0.5)
    case.wait_init()
    case.write(ADAPT, 2)
    setup(case, ctrl=ENABLE | ADAPT_ON, words=config_words(min_len=1))
    # 40 beats, a gap far longer than a well-frame's time in a lane, then beat 40 (lanes 0 and 1)
    # with two bright wells, then a one-beat frame
    case.frame(frames[0][:80])
    case.idle(400)
    case.beat(source.dye_frame(0) | source.dye_frame(2) << 32)
    case.frame(frames[1][:2])
    case.idle(600)
    read_sums(case, [0])
    read_centroids(case, [0])
    # The same with the last beat odd (lanes 2 and 3), 65 beats into the frame
    case.frame(frames[1][2:130], sof=False)
    case.idle(400)
    case.beat(source.dye_frame(1) | source.dye_frame(3) << 32)
    case.frame(frames[2][:2])
    case.idle(600)
    read_sums(case, [0])
    read_centroids(case, [0])
    case.wait_calls()
    case.counters()
    return case.write_files(folder)


# top_carry


def top_carry(folder):
    """Counters over the carry between their 16-bit halves. With min_photons at 2,047 every
    well-frame is dim, so DIM counts two a beat and reaches 65,536 with the eighth frame; the
    counters are read through AXI after the seventh, eighth and ninth."""
    case = TopCase("top_carry")
    source = Source(1020)
    case.wait_init()
    setup(case, words=config_words(min_photons=2047))
    for frame in range(9):
        case.frame([source.background_frame() for _ in range(WELLS)])
        if frame in (6, 7, 8):
            case.wait_calls()
            case.counters()
    return case.write_files(folder)


# top_workload


def top_workload(folder):
    case = TopCase("top_workload")
    source = Source(1009)
    count = 4
    frames = make_frames(source, count, start_probability=0.3)
    case.wait_init()
    # fit_tol 0: every fit that does not clamp takes all four passes
    setup(case, ctrl=ENABLE | ADAPT_ON, words=config_words(fit_tol=0))
    for words in frames:
        case.frame(words)
    case.wait_calls()
    case.counters()
    return case.write_files(folder)


# top_enable


# Idle cycles between a stopping rd_sof and the write that sets enable again; the write is answered
# about 8 cycles after the idle
ENABLE_DELAYS = (0, 45, 90, 135, 168, 240)
# 260 beats: the short frame ends just after region 1 closes, so the stop waits for that region's
# update as well as the flush, about 200 cycles in all
SWEEP_WELLS = 520
# Calls that fill the call FIFO while call_ready is low, then the lane 2 well-frames at a frame's end
# that end pulses. The count is tuned to the depths of the call path and the lane's input queue:
# lane 2 stops with the frame's last odd beat still in the ingest queue and room behind it for the
# next rd_sof. One call more still fits; two more fill the queue, and the bench then waits for a
# beat that is never taken.
HELD_CALLS = 501
STOP_CALLS = 24


def lit_wells(source, count, lit):
    """Gate count words of wells 0 to count - 1: the bright dye 0 or 2 in the wells of lit, else background."""
    return [source.dye_frame(2 * (well & 1)) if well in lit else source.background_frame() for well in range(count)]


def stopping_wells(first, beats):
    """Wells that end pulses while call_ready is low: HELD_CALLS wells from first on, and the lane 2
    wells of the last STOP_CALLS odd beats of a frame of the given beats."""
    last = 2 * beats
    return set(range(first, first + HELD_CALLS)) | {well for well in range(last - 4 * STOP_CALLS, last) if well % 4 == 2}


def top_enable(folder):
    """Enable decided as it stood when the beat was taken. Each part uses its own wells for its
    calls, so that every well's frame numbers rise with at most one restart over the whole case."""
    case = TopCase("top_enable")
    source = Source(1021)
    case.wait_init()
    case.write(ADAPT, 2)
    setup(case, ctrl=ENABLE | ADAPT_ON, words=config_words(min_len=1))
    quiet = [source.background_frame() for _ in range(WELLS)]

    # Enable cleared in mid-frame and set again at several distances after the rd_sof that ends the
    # frame early: that rd_sof stops the block, so it and the beats up to the next rd_sof are
    # discarded. The last 100 wells hold one pulse throughout, so every call of a frame has arrived
    # before enable is set again; the wells before them open a pulse in one frame and end it in the next.
    held = set(range(SWEEP_WELLS - 100, SWEEP_WELLS))
    for number, delay in enumerate(ENABLE_DELAYS):
        lit = held | {well for well in range(SWEEP_WELLS - 100) if well % len(ENABLE_DELAYS) == number}
        short = lit_wells(source, SWEEP_WELLS, lit)
        case.frame(short[:SWEEP_WELLS // 2])
        case.write(CTRL, ADAPT_ON)
        case.frame(short[SWEEP_WELLS // 2:], sof=False)
        dropped = lit_wells(source, 400, held)
        case.frame(dropped[:2])
        case.idle(delay)
        case.write(CTRL, ENABLE | ADAPT_ON)
        case.frame(dropped[2:], sof=False)
    case.frame(lit_wells(source, SWEEP_WELLS, held))
    case.wait_calls()
    case.counters()

    # The same with the lanes stopped by the call output during the short frame's flush: the
    # rd_sof that stopped the block is still discarded when enable is set 3,000 cycles later
    case.frame(lit_wells(source, 3000, stopping_wells(0, 1500)))
    case.wait_calls()
    case.ready(0)
    case.frame(quiet[:1400])
    case.write(CTRL, ADAPT_ON)
    case.frame(quiet[1400:3000], sof=False)
    case.frame(quiet[:2])
    case.idle(3000)
    case.write(CTRL, ENABLE | ADAPT_ON)
    case.ready(255)
    case.frame(quiet[2:600], sof=False)
    case.wait_calls()
    case.counters()

    # A rd_sof taken with enable high behind beats that the stopped lanes hold back starts its
    # frame, although enable is cleared before it leaves the input queue
    case.frame(lit_wells(source, 2000, stopping_wells(600, 1000)))
    case.wait_calls()
    case.ready(0)
    case.frame(quiet[:2000])
    case.frame(quiet[:2])
    case.idle(3000)
    case.write(CTRL, ADAPT_ON)
    case.ready(255)
    case.frame(quiet[2:800], sof=False)
    case.frame(quiet[:2])
    case.wait_calls()
    case.counters()

    # Beat 4,095 taken with enable low and held back the same way stops the block, and so does the
    # next rd_sof, also taken with enable low, although enable is set before either leaves the queue
    case.write(CTRL, ENABLE | ADAPT_ON)
    case.frame(lit_wells(source, WELLS, stopping_wells(1200, 4096)))
    case.wait_calls()
    case.ready(0)
    case.frame(quiet[:4096])
    case.write(CTRL, ADAPT_ON)
    case.frame(quiet[4096:], sof=False)
    case.frame(quiet[:2])
    case.idle(3000)
    case.write(CTRL, ENABLE | ADAPT_ON)
    case.ready(255)
    case.frame(quiet[2:800], sof=False)
    case.frame(quiet[:60])
    case.frame(quiet[:20])
    case.wait_calls()
    case.counters()
    return case.write_files(folder)


TOP_CASES = [top_reset, top_config, top_pulses, top_adapt, top_short, top_stale, top_axi, top_backpressure, top_drain,
             top_carry, top_workload, top_enable]
