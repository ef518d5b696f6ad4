import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import mci_model as m
import mci_scenes as s

LINES = 16


def scene(kind=s.SCENE_NOISE, lines=LINES):
    return [s.frame_rows(kind, 5, f, lines) for f in (0, 1)]


def all_readable(y, lines=LINES):
    rows = set(range(max(0, y - 2), min(lines - 1, y + 3) + 1))
    return [rows, set(rows)], set(range(m.block_rows(lines)))


def flat_vectors(word, lines=LINES):
    return [[word] * m.BLOCK_COLUMNS for _ in range(m.block_rows(lines))]


def line(frames, vectors, config, y):
    rows, blocks = all_readable(y, config.frame_lines)
    return m.compute_line(frames, vectors, config, rows, blocks, y)


def test_phase_0_and_64_give_the_input_frames():
    frames = scene()
    vectors = s.vector_rows(s.VECTORS_RANDOM, 3, LINES, 32)
    for phase, frame in ((0, 0), (64, 1)):
        config = m.Config(phase=phase, frame_lines=LINES)
        for y in (0, 6, LINES - 1):
            assert line(frames, vectors, config, y).pixels == frames[frame][y]


def test_zero_vectors_give_the_colocated_blend():
    frames = scene()
    config = m.Config(phase=21, frame_lines=LINES)
    result = line(frames, flat_vectors(0), config, 7)
    for x in (0, 1, 500, 1365):
        a = frames[0][7][x]
        b = frames[1][7][x]
        luma = ((64 - 21) * (a & 0xFF) + 21 * (b & 0xFF) + 32) >> 6
        chroma = ((64 - 21) * (a >> 8) + 21 * (b >> 8) + 32) >> 6
        assert result.pixels[x] == (chroma << 8) | luma


def test_edge_columns_fall_back():
    frames = scene()
    config = m.Config(frame_lines=LINES)
    assert line(frames, flat_vectors(0), config, 7).fallback == 3
    assert line(frames, flat_vectors(0), config, LINES - 1).fallback == m.FRAME_WIDTH


def test_half_pixel_motion_on_a_ramp():
    ramp = [[(0x80 << 8) | (x & 0xFF) for x in range(m.FRAME_WIDTH)] for _ in range(LINES)]
    config = m.Config(phase=32, frame_lines=LINES, pattern_enable=0)
    result = line([ramp, ramp], flat_vectors(m.pack_vector(2, 0, 0)), config, 5)
    assert result.compensated[100][0] == (100, 0x80)
    assert result.compensated[100][1] == (100, 0x80)
    assert result.pixels[100] == (0x80 << 8) | 100


def test_stripes_fire_and_a_ramp_does_not():
    config = m.Config()
    for period in (2, 3, 5, 9):
        stripes = [200 if x % period < period // 2 + (period & 1) else 40 for x in range(m.FRAME_WIDTH)]
        assert all(m.pattern_fires(stripes, config, 8)[20:1340])
    ramp = [(x * 255) // 1365 for x in range(m.FRAME_WIDTH)]
    assert not any(m.pattern_fires(ramp, config, 8))
    flat = [77] * m.FRAME_WIDTH
    assert not any(m.pattern_fires(flat, config, 8))


def test_missing_rows_take_the_fill_value():
    frames = scene()
    config = m.Config(frame_lines=LINES)
    result = m.compute_line(frames, flat_vectors(0), config, [set(), set()], set(), 4)
    assert result.colocated == m.FRAME_WIDTH
    assert result.fallback == m.FRAME_WIDTH
    assert set(result.pixels) == {0x8010}
    only_next = m.compute_line(frames, flat_vectors(0), config, [set(), {4}], set(), 4)
    assert only_next.pixels == frames[1][4]


def test_force_blend_gives_the_colocated_blend_everywhere():
    frames = [s.frame_rows(s.SCENE_NATURAL, 5, f, LINES, 6, 2) for f in (0, 1)]
    vectors = s.vector_rows(s.VECTORS_NATURAL, 5, LINES, 21, 6, 2)
    free = m.Config(phase=21, frame_lines=LINES, error_shift=5)
    forced = m.Config(phase=21, frame_lines=LINES, error_shift=5, force_blend=1)
    blend = line(frames, flat_vectors(0), free, 7)
    assert line(frames, vectors, free, 7).pixels != blend.pixels
    for y in (0, 7, 12):
        unforced = line(frames, vectors, free, y)
        result = line(frames, vectors, forced, y)
        assert result.pixels == line(frames, flat_vectors(0), free, y).pixels
        assert result.fallback == unforced.fallback

    # Rows missing: FILL, counted as before
    rows = [set(), set()]
    result = m.compute_line(frames, vectors, forced, rows, set(range(m.block_rows(LINES))), 4)
    assert set(result.pixels) == {0x8010}
    assert (result.fallback, result.colocated) == (m.FRAME_WIDTH, m.FRAME_WIDTH)


def test_preload_timing_and_minimum_lead():
    rows, blocks = m.preload_schedule(100, [], 768)
    assert rows[0][3] == 100 + 1369
    assert blocks[2] == 100 + 514
    readable, _ = m.line_readable(rows, blocks, 100 + 1373, 0, 768)
    assert readable[0] == {0, 1, 2, 3}
    readable, _ = m.line_readable(rows, blocks, 100 + 1372, 0, 768)
    assert readable[0] == {0, 1, 2}


def test_strobe_acceptance():
    strobes = m.Strobes()
    assert strobes.sample(10, False, True) == (False, False)
    assert strobes.sample(20, True, True) == (True, False)
    assert strobes.sample(30, False, True) == (False, True)
    assert strobes.sample(1429, True, False) == (False, False)
    assert strobes.sample(1430, True, False) == (True, False)
    assert strobes.ignored == 3


def test_receiver_framing_error():
    receiver = m.Receiver(4, 3)
    receiver.frame_start()
    assert receiver.transfer(1, 0, False, True) == "discarded"
    assert receiver.transfer(2, 0, True, True) == "written"
    assert receiver.transfer(3, 0, False, False) == "written"
    assert receiver.transfer(4, 0, False, True) == "error"
    assert receiver.errors == 1 and receiver.state == "wait" and not receiver.done


def test_virus_vectors_read_four_words_per_footprint_row():
    vectors = s.vector_rows(s.VECTORS_VIRUS, 9, LINES, 43)
    config = m.Config(phase=43, frame_lines=LINES)
    rows, blocks = all_readable(8)
    reads = m.line_reads(vectors, config, rows, blocks, 8)
    assert reads > 2 * (m.ROW_WORDS + 160 * 8)


def test_virus_vectors_change_at_every_block():
    vectors = s.vector_rows(s.VECTORS_VIRUS, 9, LINES, 43)
    for row in vectors:
        assert all(row[bx] & 0x3FFFF != row[bx - 1] & 0x3FFFF for bx in range(1, m.BLOCK_COLUMNS))
