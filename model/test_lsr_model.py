# Unit tests of the reference model's arithmetic and protocol pieces

import math

import lsr_model as lsr

LAYER = lsr.LayerSetup(src_base=0x10_0000_0000, src_pitch=8192, width=2047, height=2047, affine=True)


def words(layer, values):
    return [layer << 30 | index << 26 | (value & 0xFFFFFF) for index, value in enumerate(values)]


def affine_set(a0, a1, a2, a3, a4, a5):
    """Coefficients from real values in the coefficient formats (a8 = 1)."""
    scales = (1 << 16, 1 << 16, 1 << 8, 1 << 16, 1 << 16, 1 << 8)
    codes = [round(value * scale) for value, scale in zip((a0, a1, a2, a3, a4, a5), scales)]
    return lsr.Coefficients.from_words(codes + [0, 0, 1 << 20])


# Reciprocal

def test_seed_table_ends():
    assert len(lsr.SEED_TABLE) == 256
    assert lsr.SEED_TABLE[0] == 2044
    assert lsr.SEED_TABLE[128] == 1364
    assert lsr.SEED_TABLE[255] == 1025


def test_reciprocal_of_one():
    # W = 1.0: M = 2^23, R0 = 2044, E = 1,046,528, D = 1,050,624, R = 131,071
    assert lsr.reciprocal(1 << 24) == (131071, 24)


def test_reciprocal_error_bounds_in_every_seed_interval():
    # worst points found by a full sweep of M: 16,416,471 (low) and 15,646,526 (high)
    worst = {16416471, 15646526}
    for interval in range(256):
        first = (1 << 23) + (interval << 15)
        samples = set(range(first, first + (1 << 15), 61)) | {first + (1 << 15) - 1}
        samples |= {m for m in worst if m >> 15 == first >> 15}
        for m in samples:
            r, p = lsr.reciprocal(m)
            assert p == 23
            assert r < 1 << 18
            error = r * m / 2.0**40 - 1.0
            assert -1.7e-5 <= error <= 1.0e-6, (m, error)


def test_projective_identity_loses_one_sixty_fourth():
    # W = 1.0 gives R = 2^17 - 1, so u6 = 64 x - x / 2048, floored to 64 x - 1
    identity = lsr.Coefficients.from_words([1 << 16, 0, 0, 0, 1 << 16, 0, 0, 0, 1 << 20])
    assert lsr.source_position(identity, False, 0, 0) == (0, 0)
    assert lsr.source_position(identity, False, 100, 5) == (6399, 319)


def test_power_of_two_scaling_keeps_positions():
    # one set at w = 1/1024, 1 and 8: the reciprocal sees the same mantissa of W
    small = [69, -2, -8, 10, 73, 211, 1, 2, 993]
    sets = [lsr.Coefficients.from_words([code << shift for code in small]) for shift in (0, 10, 13)]
    assert sets[2].cw >> 24 == 7
    for x in (0, 4, 333, 1000, 1919):
        for y in (0, 3, 7):
            positions = {lsr.source_position(coefficients, False, x, y) for coefficients in sets}
            assert len(positions) == 1, (x, y, positions)


# Filter

def test_filter_rounds_half_up():
    assert lsr.bilinear(1, 0, 0, 0, 32, 0) == 1
    assert lsr.bilinear(1, 0, 0, 0, 33, 0) == 0
    assert lsr.bilinear(0, 0, 0, 1 << 24, 32, 32) == 0
    assert lsr.bilinear(0, 0, 0, 2 << 24, 32, 32) == 1 << 24


def test_filter_weights_and_channels():
    # 200 x 48/64 + 100 x 16/64 = 175 in the red channel, alpha stays full
    assert lsr.bilinear(0xFF0000C8, 0xFF000064, 0, 0, 16, 0) == 0xFF0000AF
    assert lsr.bilinear(0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 17, 45) == 0xFFFFFFFF


# Transform sets

def test_kept_set_advance():
    start = lsr.Coefficients(a1=3, a4=-2, a7=5, cu=100, cv=2**31 - 10, cw=-7)
    advanced = start.advanced()
    assert (advanced.cu, advanced.cv, advanced.cw) == (124, 2**31 - 26, 33)
    wrapped = lsr.Coefficients(a1=1, cu=2**31 - 4).advanced()
    assert wrapped.cu == -2**31 + 4


def test_kept_then_stale():
    sets = lsr.TransformSets()
    for word in words(2, [0, 0x000300, 0x000010, 0, 0, 0, 0, 0, 0]):
        sets.word(word)
    first = sets.latch(5)
    assert (first.loaded, first.kept, first.stale) == (0b0100, 0, 0b1011)
    assert sets.active[2].cu == 0x1000
    second = sets.latch(6)
    assert (second.loaded, second.kept, second.stale, second.torn) == (0, 0b0100, 0b1011, False)
    assert sets.active[2].cu == 0x1000 + 8 * 0x300
    third = sets.latch(8)
    assert (third.kept, third.stale) == (0, 0b1111)
    fourth = sets.latch(9)
    assert (fourth.kept, fourth.stale) == (0, 0b1111)


def test_flag_clear_rule():
    sets = lsr.TransformSets()
    old = list(range(1, 10))
    new = list(range(100, 109))
    for word in words(1, old):
        sets.word(word)
    sets.latch(10)
    for word in words(1, old):
        sets.word(word)

    # four words of a newer pose: the first clears the complete set's flags
    for word in words(1, new)[:4]:
        sets.word(word)
    assert sets.flags[1] == 0b1111
    latch = sets.latch(11)
    assert latch.torn and latch.kept & 0b10 and not latch.loaded
    assert sets.active[1].a0 == 1 and sets.active[1].cu == (3 << 8) + 8 * 2

    # an index of 9 to 15 is ignored, the rest of the newer pose completes it
    sets.word(1 << 30 | 12 << 26 | 0x123)
    assert sets.flags[1] == 0b1111
    for word in words(1, new)[4:]:
        sets.word(word)
    latch = sets.latch(12)
    assert latch.loaded == 0b10 and not latch.torn
    assert (sets.active[1].a0, sets.active[1].a1, sets.active[1].cu) == (100, 101, 102 << 8)


# Write addresses

def test_write_address():
    setup = lsr.Setup(wr_base=0x1000, wr_pitch=8192)
    # line (32 + 16 + 3) x 8192 + 7 x 128 + 0x1000
    assert lsr.write_address(setup, 5, 2, 3, 7) == 422784
    assert lsr.write_address(setup, 4, 0, 0, 0) == 0x1000
    top = lsr.Setup(wr_base=(1 << 40) - 128, wr_pitch=128)
    assert lsr.write_address(top, 0, 0, 0, 1) == 0


# Pass geometry

def test_identity_warp_reads_rows_of_its_slice():
    slice_index = 3
    identity = affine_set(1.0, 0.0, 0.0, 0.0, 1.0, 8 * slice_index)
    plan = lsr.plan_pass(identity, LAYER, 0x1000, False)
    assert plan.served and (plan.gbase, plan.gend) == (0, 241)
    assert all(rows == (23, 32) for rows in plan.rows.values())
    result = lsr.render_pass(identity, LAYER, plan)
    assert result.read_misses == 0
    for y in range(8):
        row = 8 * slice_index + y
        for x in (0, 1, 31, 32, 1000, 1919):
            assert result.lines[y][x] == lsr.texel(LAYER.src_base + row * LAYER.src_pitch + 4 * x)

    # kept for the next slice: rows 32 to 39
    advanced = identity.advanced()
    assert lsr.lane_position(advanced, True, 7, 0) == (7 * 64, 32 * 64, False)
    assert lsr.lane_position(advanced, True, 7, 7) == (7 * 64, 39 * 64, False)


def test_w_crossing_zero_is_rejected():
    # W = x / 1024 - 0.25 is negative at x = 0 and positive at x = 1919
    crossing = lsr.Coefficients.from_words([1 << 16, 0, 0, 0, 1 << 16, 0, 1 << 14, 0, -(1 << 18)])
    projective = lsr.LayerSetup(width=2047, height=2047)
    plan = lsr.plan_pass(crossing, projective, 0x1000, False)
    assert not plan.served and plan.reason == "W below WMIN"


def test_horizontal_scale_4_5_fails_the_ring_rule():
    # columns -1 to 289 within the first two blocks: 20 pairs
    wide = affine_set(4.5, 0.0, 0.0, 0.0, 1.0, 1000.0)
    plan = lsr.plan_pass(wide, LAYER, 0x1000, False)
    assert not plan.served and plan.reason == "ring"

    # at 1.7 the same blocks need columns -1 to 109: 8 pairs
    narrow = affine_set(1.7, 0.0, 0.0, 0.0, 1.0, 1000.0)
    assert lsr.plan_pass(narrow, LAYER, 0x1000, False).served


def test_scale_1_7_roll_10_needs_the_beat_filter():
    c, s = 1.7 * math.cos(math.radians(10)), 1.7 * math.sin(math.radians(10))
    rolled = affine_set(c, -s, 200.0, s, c, 500.0)
    plan = lsr.plan_pass(rolled, LAYER, 0x1000, False)
    assert plan.served
    heights = {hi - lo + 1 for lo, hi in plan.rows.values()}
    assert heights <= {15, 16} and 16 in heights

    # the edge climbs 1.41 rows a group, so a pair reads rows outside each member's range
    for group in range(plan.gbase, plan.gend, 2):
        own, other = plan.rows[group], plan.rows[group + 1]
        union = (min(own[0], other[0]), max(own[1], other[1]))
        assert union != own and union != other
    assert lsr.render_pass(rolled, LAYER, plan).read_misses == 0


def corner_set(roll, tilt):
    """Scale 1.1 at the given roll, u(0, 0) = 20, with dw/dx = tilt around w = 1 at x = 960."""
    c, s = 1.1 * math.cos(math.radians(roll)), 1.1 * math.sin(math.radians(roll))
    a0, a1, a2 = c + 20 * tilt, -s, 20.0
    a3, a4, a5 = s + 900 * tilt, c, 900.0
    a6, a8 = tilt, 1.0 - 960 * tilt
    codes = [round(a0 * (1 << 16)), round(a1 * (1 << 16)), round(a2 * a8 * (1 << 8)),
             round(a3 * (1 << 16)), round(a4 * (1 << 16)), round(a5 * a8 * (1 << 8)),
             round(a6 * (1 << 24)), 0, round(a8 * (1 << 20))]
    return lsr.Coefficients.from_words(codes)


def test_freeing_limit_follows_the_lowest_column_still_read():
    # u falls down a column at roll +10, so line 7 of the block before sets the
    # limit there, and line 0 sets it at -10
    for roll in (10, -10):
        for tilt, layer in ((0.0, LAYER), (0.005 / 1920, lsr.LayerSetup(width=2047, height=2047))):
            coefficients = corner_set(roll, tilt)
            plan = lsr.plan_pass(coefficients, layer, 0x1000, False)
            assert plan.served
            positions = [[lsr.lane_position(coefficients, layer.affine, x, y) for x in range(lsr.EYE_WIDTH)]
                         for y in range(lsr.SLICE_LINES)]
            limits = lsr.free_limits(positions, plan.gbase)
            assert limits[0] == plan.gbase

            # lowest group that block b or any later block reads, within a pair of the limit
            lowest = None
            for block in reversed(range(1, lsr.BLOCKS)):
                columns = range(lsr.BLOCK_WIDTH * block, lsr.BLOCK_WIDTH * (block + 1))
                block_lowest = min(positions[y][x][0] >> 9 for y in range(lsr.SLICE_LINES) for x in columns)
                lowest = block_lowest if lowest is None else min(lowest, block_lowest)
                if lowest > plan.gbase + 2:
                    assert limits[block] <= lowest <= limits[block] + 2
            assert lsr.render_pass(coefficients, layer, plan).read_misses == 0


def test_stale_layer_is_rejected_and_blank():
    identity = affine_set(1.0, 0.0, 0.0, 0.0, 1.0, 24.0)
    plan = lsr.plan_pass(identity, LAYER, 0x1000, True)
    assert not plan.served and not plan.reads
    assert not any(any(line) for line in lsr.render_pass(identity, LAYER, plan).lines)


# Ring reset held across slices

def test_held_ring_reset_keeps_the_core_setup():
    block = lsr.MoonfishLsr()
    setup = lsr.Setup(layers=(LAYER,) * 4, wr_base=0x64_923E_3080, wr_pitch=7680)
    for address, data in lsr.setup_bytes(setup):
        block.ring_write(address, data)
    block.commit()
    block.ring_reset_hold()
    assert block.core_setup == setup
    assert block.ring.read(0x41) == 0 and block.ring.read(0x48) == 0x10
    try:
        block.ring_read(0x41)
    except ValueError:
        pass
    else:
        raise AssertionError("ring read while ring_rst_n is held")

    # a slice started in the hold runs on the committed setup and leaves no status line
    block.slice(7)
    assert block.wait_end().setup == setup and not block.status_lines
    block.ring_reset_release()
    assert block.core_setup == lsr.Setup()


# Slice start that meets a committed setup

def test_slice_on_either_setup_keeps_both_records():
    block = lsr.MoonfishLsr()
    earlier = lsr.Setup(layers=(LAYER,) * 4, wr_base=0x1000, wr_pitch=8192)
    committed = lsr.Setup(layers=(LAYER,) * 4, wr_base=0x8000, wr_pitch=8192, wmin=0x2000)
    for setup in (earlier, committed):
        for address, data in lsr.setup_bytes(setup):
            block.ring_write(address, data)
        block.commit()
    block.slice_either(3, earlier)
    block.wait_done()
    choice, first, second = block.records[0], block.records[1], block.records[1 + 1921]
    assert choice == (lsr.RECORD_CHOICE, 0, 1921)
    assert first[1] == lsr.write_address(earlier, 3, 0, 0, 0) and second[1] == lsr.write_address(committed, 3, 0, 0, 0)
    assert block.records[1921][0] == block.records[-1][0] == lsr.RECORD_END and len(block.records) == 1 + 2 * 1921
    assert [line >> 119 & 1 for line in block.status_lines] == [1, 0]
