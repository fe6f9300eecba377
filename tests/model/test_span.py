# SPAN register and the span mask, worked by hand

import random
from fractions import Fraction as F

import pytest

import attn_formats as fmt
import attn_model as am

ONE = 0x3F80
Q16_ONE = 0x10000
M_EMPTY_FIELD = 0x80000000


def bf16_power(exponent):
    return (127 + exponent) << 7


def engine_with(resident_rows=12, chunk_base=0, chunk_len=16, window_base=0, trace=False):
    """Every seed and step (1, 0), so the RoPE only converts."""
    engine = am.AttentionEngine(resident_rows, trace=trace)
    for entry in range(256):
        assert not engine.write(am.SEED_BASE + 8 * entry, Q16_ONE)
    for pair in range(32):
        assert not engine.write(am.STEP_BASE + 8 * pair, Q16_ONE)
    assert not engine.write(am.WINDOW_BASE, window_base)
    assert not engine.write(am.CHUNK_BASE, chunk_base)
    assert not engine.write(am.CHUNK_LEN, chunk_len)
    assert not engine.write(am.CTRL, 1)
    return engine


def push_keys(engine, first, scores, values, bad_k=(), bad_v=()):
    """K rows of 2^-6 * score (so s = score against Q = 1) and V rows of value 2^e.

    A slot in bad_k or bad_v gets an early in_tlast on beat 3 of that row.
    """
    for index, (score, exponent) in enumerate(zip(scores, values)):
        position = first + index
        k = 0 if score == 0 else bf16_power(score.bit_length() - 1 - 6)
        assert score == 0 or score == 1 << score.bit_length() - 1
        for kind, element, bad in ((am.KIND_K, k, index in bad_k),
                                   (am.KIND_V, bf16_power(exponent), index in bad_v)):
            if bad:
                tuser = position << 4 | kind
                for beat in range(16):
                    data = sum(element << 16 * e for e in range(4))
                    engine.push_beat(data, tuser, int(beat in (3, 15)))
            else:
                engine.push_row(kind, position, 0, [element] * 64)


def push_queries(engine, positions, heads=4, pass_end=True):
    rows = [(position, head) for position in positions for head in range(heads)]
    for index, (position, head) in enumerate(rows):
        engine.push_row(am.KIND_Q, position, head, [ONE] * 64,
                        pass_end=pass_end and index == len(rows) - 1)


def walk(engine, start, stop):
    """Single-row blocks at start to stop - 1, so that the Q stream steps up to stop."""
    for position in range(start, stop):
        engine.push_row(am.KIND_Q, position, 0, [ONE] * 64, pass_end=True)


def visible(chunk_base, chunk_len, span, position, last_position):
    """Slots that a row sees, from the rule as the distance to the key."""
    last = min(chunk_len - 1, last_position - chunk_base)
    slots = []
    for slot in range(last + 1):
        distance = position - (chunk_base + slot)
        if distance >= 0 and (span == 0 or distance < span):
            slots.append(slot)
    return slots


def expected(slots, scores, values):
    """(l, m, O) for integer scores, where every p and every rescale is exact."""
    if not slots:
        return fmt.FP32_ZERO, M_EMPTY_FIELD, fmt.FP32_ZERO
    m = max(scores[slot] for slot in slots)
    weights = {slot: F(2) ** (scores[slot] - m) for slot in slots}
    l = sum(weights.values())
    o = sum(weights[slot] * F(2) ** values[slot] for slot in slots)
    return fmt.fp32_from_value(l), m, fmt.fp32_from_value(o)


def summary(row):
    return row.l, row.m & 0xFFFFFFFF, row.o[0]


# register

def test_span_reset_value_width_and_address():
    engine = am.AttentionEngine(12)
    assert am.SPAN == 0x014
    assert engine.read(am.SPAN) == (False, 0)

    assert not engine.write(am.SPAN, 0xFFFF0003)
    assert engine.read(am.SPAN) == (False, 3)
    assert not engine.write(am.SPAN, 0x12340000)
    assert engine.read(am.SPAN) == (False, 0)
    assert not engine.write(am.SPAN, 0xFFFF)
    assert engine.read(am.SPAN) == (False, 0xFFFF)

    # the neighbours stay outside the map
    for address in (0x018, 0x015, 0x016):
        assert engine.write(address, 1)
        assert engine.read(address) == (True, 0)
    assert engine.read(am.SPAN) == (False, 0xFFFF)

    # a clk-domain reset is a new engine, and SPAN is 0 again
    assert am.AttentionEngine(12).read(am.SPAN) == (False, 0)


def test_span_write_refused_while_a_block_is_loaded():
    engine = engine_with(chunk_len=4)
    push_keys(engine, 0, [0] * 4, [0] * 4)
    walk(engine, 0, 3)
    assert not engine.write(am.SPAN, 2)

    # an open block, then the same block closed and run
    push_queries(engine, (3,), heads=2, pass_end=False)
    assert engine.write(am.SPAN, 7)
    assert engine.write(am.CHUNK_BASE, 1)
    assert engine.read(am.SPAN) == (False, 2)
    engine.push_row(am.KIND_Q, 3, 2, [ONE] * 64, pass_end=True)
    assert [summary(row) for row in engine.output[3:]] == [
        (fmt.fp32_from_value(2), 0, fmt.fp32_from_value(2))] * 3
    assert not engine.write(am.SPAN, 7)


def test_span_write_refused_while_a_block_waits_inside_its_range():
    # slots 0 and 1 stored: the blocks at 2 and at 3 run what is stored and wait
    engine = engine_with(chunk_len=4)
    assert not engine.write(am.SPAN, 2)
    push_keys(engine, 0, [0] * 2, [0, 1])
    walk(engine, 0, 3)
    push_queries(engine, (3,))
    assert len(engine.output) == 2 and not engine.status & am.STATUS_IDLE
    assert engine.write(am.SPAN, 0)
    assert engine.read(am.SPAN) == (False, 2)

    # keys 2 and 3 (V 4 and 8): the row at 3 sees slots 2 and 3 only
    for position, exponent in ((2, 2), (3, 3)):
        engine.push_row(am.KIND_K, position, 0, [0] * 64)
        engine.push_row(am.KIND_V, position, 0, [bf16_power(exponent)] * 64)
    assert [summary(row) for row in engine.output[3:]] == [
        (fmt.fp32_from_value(2), 0, fmt.fp32_from_value(12))] * 4


def test_span_write_under_the_chunk_start_rule():
    # a K row held at CHUNK_LEN with no block in the engine: accepted
    engine = engine_with(chunk_len=1)
    push_keys(engine, 0, [0], [0])
    engine.push_row(am.KIND_K, 1, 0, [0] * 64)
    assert not engine.status & am.STATUS_IDLE
    assert not engine.write(am.SPAN, 9)
    assert engine.read(am.SPAN) == (False, 9)

    # the same with a Q row loaded before the held row: refused
    engine = engine_with(chunk_len=1)
    push_keys(engine, 0, [0], [0])
    engine.push_row(am.KIND_Q, 0, 0, [ONE] * 64)
    engine.push_row(am.KIND_K, 1, 0, [0] * 64)
    assert engine.write(am.SPAN, 9)
    assert engine.read(am.SPAN) == (False, 0)


def test_span_write_refused_mid_row_and_in_window_wait():
    engine = engine_with(chunk_len=4)
    engine.push_beat(0, am.KIND_V, 0)
    assert engine.write(am.SPAN, 4)
    for beat in range(1, 16):
        engine.push_beat(0, am.KIND_V, int(beat == 15))
    assert not engine.write(am.SPAN, 4)

    assert not engine.write(am.WINDOW_BASE, 64)
    engine.push_row(am.KIND_K, 0, 0, [0] * 64)
    assert engine.status & am.STATUS_WINDOW_WAIT
    assert engine.write(am.SPAN, 5)
    assert engine.read(am.SPAN) == (False, 4)


def test_span_write_around_an_abort():
    # an order breach holds three blocks; the write is refused until the abort
    engine = engine_with(resident_rows=4, chunk_len=4)
    assert not engine.write(am.SPAN, 3)
    for position in range(3):
        push_queries(engine, (position,), pass_end=False)
    push_keys(engine, 0, [0] * 3, [0] * 3)
    assert engine.write(am.SPAN, 1)
    assert engine.read(am.SPAN) == (False, 3)
    assert not engine.write(am.CTRL, 2)
    assert engine.status & am.STATUS_FLUSHING and engine.status & am.STATUS_IDLE
    assert not engine.write(am.SPAN, 1)

    # flushing in the middle of a row: refused until the row's last beat
    for beat in range(5):
        engine.push_beat(0, am.KIND_K, 0)
    assert engine.write(am.SPAN, 2)
    for beat in range(5, 16):
        engine.push_beat(0, am.KIND_K, int(beat == 15))
    assert engine.read(am.SPAN) == (False, 1)

    # a new pass from 64 (both RoPE states are invalid) sees SPAN = 1: each row its own key
    assert not engine.write(am.CTRL, 5)
    assert not engine.write(am.CHUNK_BASE, 64)
    push_keys(engine, 64, [0] * 4, [0, 1, 2, 3])
    walk(engine, 64, 67)
    push_queries(engine, (67,))
    assert [summary(row) for row in engine.output[3:]] == [
        (fmt.fp32_from_value(1), 0, fmt.fp32_from_value(8))] * 4



@pytest.mark.parametrize("held", [am.KIND_K, am.KIND_V])
def test_span_and_chunk_start_under_a_row_held_at_the_limit(held):
    # the pass at 1 to 3 has drained, and the first row of the chunk at 4 waits
    # at CHUNK_LEN = 4 with its partner and three Q positions queued behind it
    engine = engine_with(chunk_len=4)
    assert not engine.write(am.SPAN, 4)
    push_keys(engine, 0, [0] * 4, [0] * 4)
    walk(engine, 0, 1)
    push_queries(engine, (1, 2, 3))
    start = len(engine.output)
    assert start == 13

    scores, values = [2, 0, 1], [1, 2, 3]
    elements = {am.KIND_K: bf16_power(1 - 6), am.KIND_V: bf16_power(1)}
    other = am.KIND_V if held == am.KIND_K else am.KIND_K
    for kind in (held, other):
        engine.push_row(kind, 4, 0, [elements[kind]] * 64)
    push_queries(engine, (4, 5, 6))
    assert len(engine.output) == start and not engine.status & am.STATUS_IDLE
    assert (engine.k_count, engine.v_count) == (4, 4)

    # SPAN, CHUNK_BASE and chunk_start are taken, and the held row fills slot 0
    assert not engine.write(am.SPAN, 2)
    assert engine.read(am.SPAN) == (False, 2)
    assert not engine.write(am.CHUNK_BASE, 4)
    assert not engine.write(am.CTRL, 5)
    assert (engine.k_count, engine.v_count) == (1, 1)
    assert not engine.k_bad[0] and not engine.v_bad[0]
    push_keys(engine, 5, scores[1:], values[1:])
    rows = engine.output[start:]
    assert len(rows) == 12 and engine.status & am.STICKY_MASK == 0
    for row in rows:
        slots = visible(4, 4, 2, row.position, 6)
        assert (row.error, summary(row)) == (False, expected(slots, scores, values)), row.position

    # under the old SPAN the row at 6 would see slot 0, whose score of 2 sets m
    assert visible(4, 4, 4, 6, 6) == [0, 1, 2] and visible(4, 4, 2, 6, 6) == [1, 2]
    assert summary(rows[8]) != expected([0, 1, 2], scores, values)


RACE_SCORES = [1, 0, 2, 0, 4, 1]
RACE_VALUES = [0, 1, 2, 3, -1, -2]


def race_row(old, new, taken, trace=False):
    """The span run's race: CHUNK_BASE = 64, keys 64 to 69 and one Q row at 69.

    The SPAN write comes before the row when it is taken, and after the row's
    first beat when it is refused.
    """
    engine = engine_with(chunk_base=64, chunk_len=64, trace=trace)
    push_keys(engine, 64, RACE_SCORES, RACE_VALUES)
    walk(engine, 64, 69)
    assert not engine.write(am.SPAN, old)
    assert engine.status & am.STATUS_IDLE
    start = len(engine.output)
    if taken:
        assert not engine.write(am.SPAN, new)
    tuser = 1 << 20 | 69 << 4 | am.KIND_Q
    data = sum(ONE << 16 * e for e in range(4))
    for beat in range(16):
        engine.push_beat(data, tuser, int(beat == 15))
        if beat == 0 and not taken:
            assert engine.write(am.SPAN, new)
    assert engine.read(am.SPAN) == (False, new if taken else old)
    rows = engine.output[start:]
    assert len(rows) == 1 and engine.status & am.STICKY_MASK == 0
    return engine, rows[0]


def test_span_write_against_a_q_row_at_the_idle_engine():
    # every (old, new) pair of the run leaves the row alike, taken or refused
    pairs = [(0, 6 + delay) if delay % 2 == 0 else (0x40 + delay, 0) for delay in range(32)]
    want = expected(list(range(6)), RACE_SCORES, RACE_VALUES)
    for old, new in pairs:
        for taken in (False, True):
            _, row = race_row(old, new, taken)
            assert (row.error, summary(row)) == (False, want), (old, new, taken)

    # SPAN 1 to 5 would change it, so a value torn between old and new shows
    for span in range(1, 6):
        _, row = race_row(0, span, True)
        slots = visible(64, 64, span, 69, 69)
        assert slots == list(range(6 - span, 6))
        assert summary(row) == expected(slots, RACE_SCORES, RACE_VALUES) != want

    # the same holds for the mask alone, whatever the row's data
    for span in sorted({value for pair in pairs for value in pair}):
        engine, _ = race_row(0, span, True, trace=True)
        last_block = max(entry["block"] for entry in engine.trace)
        masks = [entry["masked"] for entry in engine.trace if entry["block"] == last_block]
        assert masks == [False] * 6, span


def test_bad_rows_cut_off_by_an_abort_give_back_their_slot():
    # the span run's case: CHUNK_LEN = 67 and SPAN = 4 with keys 0 to 63, then
    # bad rows for slot 64 dropped at beat 8: a V row at 200, a K row at 0 and
    # a K row at 64 with in_tlast on beat 3
    scores = [0] * 64 + [4, 1, 2]
    values = [-2] * 64 + [0, 1, 2]
    engine = engine_with(chunk_len=67)
    assert not engine.write(am.SPAN, 4)
    push_keys(engine, 0, scores[:64], values[:64])
    data = sum(ONE << 16 * e for e in range(4))
    for kind, position, early in ((am.KIND_V, 200, False), (am.KIND_K, 0, False),
                                  (am.KIND_K, 64, True)):
        tuser = position << 4 | kind
        for beat in range(8):
            engine.push_beat(data, tuser, int(early and beat == 3))
        assert not engine.write(am.CTRL, 2)
        for beat in range(8, 16):
            engine.push_beat(data, tuser, int(beat == 15))
        assert (engine.k_count, engine.v_count) == (64, 64)
        assert not any(engine.k_bad) and not any(engine.v_bad)
        # a dropped row at the wrong position still sets the sticky bit, as
        # its first beat reached the store; the slot gets no mark
        wrong = position != 64
        assert bool(engine.status & am.ERR_KV_POSITION) == wrong, position
        assert engine.status & am.ERR_ROPE_SEQUENCE == 0
        assert engine.status & am.STATUS_IDLE and engine.status & am.STATUS_FLUSHING
        assert not engine.write(am.STATUS, am.ERR_KV_POSITION | am.ERR_FRAME)
        assert not engine.write(am.CTRL, 1)

    # the good rows take slots 64 to 66, and every row sees slot 64
    push_keys(engine, 64, scores[64:], values[64:])
    assert (engine.k_count, engine.v_count) == (67, 67) and not any(engine.k_bad)
    push_queries(engine, (64, 65, 66))
    rows = engine.output
    assert len(rows) == 12
    for row in rows:
        slots = visible(0, 67, 4, row.position, 66)
        assert 64 in slots
        assert (row.error, summary(row)) == (False, expected(slots, scores, values)), row.position

    # the K row at 64 taken whole instead marks the slot and flags all twelve rows
    engine = engine_with(chunk_len=67)
    assert not engine.write(am.SPAN, 4)
    push_keys(engine, 0, scores[:64], values[:64])
    push_keys(engine, 64, scores[64:], values[64:], bad_k=(0,))
    push_queries(engine, (64, 65, 66))
    assert [row.error for row in engine.output] == [True] * 12


# mask

SCORES = [8, 0, 0, 1, 0, 1, 4, 2, 0, 1, 2, 0]
VALUES = [-4, -3, -2, -1, 0, 1, 2, 3, 4, -5, -6, -7]


def run_block(span, positions, trace=False):
    """The walk up to the block fills both sets first, so stale rows are present."""
    engine = engine_with(12, chunk_len=len(SCORES), trace=trace)
    push_keys(engine, 0, SCORES, VALUES)
    walk(engine, 0, positions[0])
    assert not engine.write(am.SPAN, span)
    start = len(engine.output)
    push_queries(engine, positions)
    return engine, engine.output[start:]


@pytest.mark.parametrize("span", [0, 1, 2, 3, 4, 5, 11, 12, 0xFFFF])
def test_twelve_rows_at_three_positions(span):
    engine, rows = run_block(span, (6, 7, 8))
    assert len(rows) == 12
    for row in rows:
        slots = visible(0, len(SCORES), span, row.position, 8)
        assert (row.error, summary(row)) == (False, expected(slots, SCORES, VALUES)), row.position
        assert row.o == [row.o[0]] * 64


def test_span_of_one():
    # each row sees its own key alone: p = 1, l = 1, m = its own score, O = its own V
    engine, rows = run_block(1, (5, 6, 7))
    for row in rows:
        value = fmt.fp32_from_value(F(2) ** VALUES[row.position])
        assert summary(row) == (fmt.fp32_from_value(1), SCORES[row.position], value)


@pytest.mark.parametrize("span, slots", [(7, [1, 2, 3, 4, 5, 6, 7]),
                                         (8, [0, 1, 2, 3, 4, 5, 6, 7])])
def test_span_at_the_distance_and_one_more(span, slots):
    # the row at 7 is 7 from slot 0, whose score of 8 sets m only when it is seen
    engine, rows = run_block(span, (7,))
    assert visible(0, len(SCORES), span, 7, 7) == slots
    l, m, o = expected(slots, SCORES, VALUES)
    assert m == (8 if 0 in slots else 4)
    assert [summary(row) for row in rows] == [(l, m, o)] * 4


def test_first_visited_key_outside_every_span():
    # SPAN = 3, rows at 5, 6, 7: slots 0 to 2 are masked for every row, and
    # slot 0 (the first-key load) meets stale rows from two blocks earlier.
    # Row 7: slot 5 (s = 1) sets m = 1 with shift 0, slot 6 (s = 4) moves m by 3,
    # slot 7 (s = 2) gives p = 1/4. l = 1/8 + 1 + 1/4, O = 2/8 + 4 + 8/4.
    engine, rows = run_block(3, (5, 6, 7), trace=True)
    assert summary(rows[8]) == (fmt.fp32_from_value(F(11, 8)), 4, fmt.fp32_from_value(F(25, 4)))
    last_block = max(entry["block"] for entry in engine.trace)
    row_8 = [(entry["slot"], entry["first"], entry["masked"], entry["p"], entry["shift"])
             for entry in engine.trace if entry["block"] == last_block and entry["row"] == 8]
    assert row_8 == [(0, True, True, 0, 0), (1, False, True, 0, 0), (2, False, True, 0, 0),
                     (3, False, True, 0, 0), (4, False, True, 0, 0), (5, False, False, 0x38, 0),
                     (6, False, False, 0x38, 3), (7, False, False, 0x28, 0)]
    for row in rows:
        assert summary(row) == expected(visible(0, 12, 3, row.position, 7), SCORES, VALUES)


def test_span_ffff_matches_span_zero_below_the_top():
    _, zero = run_block(0, (9, 10, 11))
    _, full = run_block(0xFFFF, (9, 10, 11))
    assert [(summary(row), row.o) for row in full] == [(summary(row), row.o) for row in zero]


def test_row_at_ffff_against_key_zero():
    # CHUNK_BASE = 0 with keys 0 and 1, queries at 0xFFFF: the distances are
    # 0xFFFF and 0xFFFE, so SPAN = 0xFFFF masks slot 0 and 0xFFFE masks both.
    # The Q stream reseeds at 0xFFC0 (window 0xFE00, index 7) and steps up.
    results = {}
    for span in (0, 0xFFFF, 0xFFFE):
        engine = engine_with(resident_rows=4, chunk_len=2)
        push_keys(engine, 0, [0, 0], [0, 1], bad_k=(0,))
        assert not engine.write(am.WINDOW_BASE, 0xFE00)
        assert not engine.write(am.SPAN, span)
        walk(engine, 0xFFC0, 0xFFFF)
        start = len(engine.output)
        push_queries(engine, (0xFFFF,))
        assert engine.status & am.ERR_ROPE_SEQUENCE == 0
        results[span] = [(row.error, summary(row)) for row in engine.output[start:]]
    assert results[0] == [(True, (fmt.fp32_from_value(2), 0, fmt.fp32_from_value(3)))] * 4
    assert results[0xFFFF] == [(False, (fmt.fp32_from_value(1), 0, fmt.fp32_from_value(2)))] * 4
    assert results[0xFFFE] == [(False, (0, M_EMPTY_FIELD, 0))] * 4


@pytest.mark.parametrize("span", [0xFFFF, 0x8000, 0x41, 0x40, 0x3F, 0x20])
def test_keys_across_the_16_bit_wrap(span):
    # CHUNK_BASE = 0xFFC0: CHUNK_BASE + slot + SPAN passes 0xFFFF, and only an
    # exact sum leaves these keys visible. With SPAN = 0x3F the row at 0xFFFF
    # is 63 from slot 0 and masks it.
    engine = engine_with(resident_rows=12, chunk_base=0xFFC0, chunk_len=64, window_base=0xFE00)
    push_keys(engine, 0xFFC0, [0] * 64, [0] * 64)
    assert not engine.write(am.SPAN, span)
    positions = list(range(0xFFC0, 0x10000))
    for index, position in enumerate(positions):
        engine.push_row(am.KIND_Q, position, 0, [ONE] * 64,
                        pass_end=index % 12 == 11 or position == 0xFFFF)
    assert len(engine.output) == 64 and engine.status & am.STICKY_MASK == 0
    for row in engine.output:
        count = min(row.position - 0xFFC0 + 1, span)
        value = fmt.fp32_from_value(count)
        assert (row.error, summary(row)) == (False, (value, 0, value)), hex(row.position)


def test_clearing_slot_with_span():
    # CHUNK_BASE = 4 with slot 0 bad in K: the block at 3 runs one clearing
    # slot over the stale rows of the block at 0 to 2, reads no K and flags nothing
    engine = engine_with(chunk_len=4)
    push_keys(engine, 0, [0] * 4, [0] * 4)
    push_queries(engine, (0, 1, 2), pass_end=False)
    push_queries(engine, (3,))
    assert len(engine.output) == 16 and engine.output[0].l != 0
    assert not engine.write(am.CTRL, 5)
    assert not engine.write(am.CHUNK_BASE, 4)
    assert not engine.write(am.SPAN, 2)
    push_keys(engine, 4, [0] * 4, [0] * 4, bad_k=(0,))
    assert engine.k_bad[:4] == [True, False, False, False]
    push_queries(engine, (3,))
    assert [(row.error, summary(row), row.o) for row in engine.output[16:]] == [
        (False, (0, M_EMPTY_FIELD, 0), [0] * 64)] * 4

    # the next block at 4, 5, 6: the row at 6 masks the bad slot 0
    push_queries(engine, (4, 5, 6))
    assert [(row.position, row.error) for row in engine.output[20::4]] == [
        (4, True), (5, True), (6, False)]
    one, two = fmt.fp32_from_value(1), fmt.fp32_from_value(2)
    assert [summary(row) for row in engine.output[20::4]] == [(one, 0, one), (two, 0, two),
                                                              (two, 0, two)]


# error bit

def error_rows(span, positions, bad_k=(), bad_v=()):
    engine = engine_with(resident_rows=12, chunk_len=12)
    push_keys(engine, 0, [0] * 12, [0] * 12, bad_k=bad_k, bad_v=bad_v)
    assert engine.status & am.ERR_FRAME
    walk(engine, 0, positions[0])
    assert not engine.write(am.SPAN, span)
    start = len(engine.output)
    push_queries(engine, positions)
    rows = engine.output[start:]
    assert len(rows) == 4 * len(positions)
    for index, row in enumerate(rows):
        assert row.error == rows[index // 4 * 4].error
    return {row.position: row.error for row in rows}


@pytest.mark.parametrize("bad", ["k", "v"])
def test_bad_slot_inside_and_outside_the_span(bad):
    # bad slot 4, SPAN = 3: rows 4 to 6 see it, 7 to 9 do not, 3 lies before it
    marks = {"bad_k": (4,)} if bad == "k" else {"bad_v": (4,)}
    errors = error_rows(3, (3, 4, 5), **marks)
    errors.update(error_rows(3, (6, 7, 8), **marks))
    errors.update(error_rows(3, (9,), **marks))
    assert errors == {3: False, 4: True, 5: True, 6: True, 7: False, 8: False, 9: False}

    # SPAN = 0: every row from 4 up sees it
    errors = error_rows(0, (7, 8, 9), **marks)
    assert errors == {7: True, 8: True, 9: True}


@pytest.mark.parametrize("bad", ["k", "v"])
def test_bad_slot_below_the_span_does_not_hide_a_later_one(bad):
    # slots 1 and 8 bad, SPAN = 3: the rows at 8 to 10 see slot 8 and not slot 1,
    # the row at 11 sees neither, the row at 7 neither
    marks = {"bad_k": (1, 8)} if bad == "k" else {"bad_v": (1, 8)}
    errors = error_rows(3, (7, 8, 9), **marks)
    errors.update(error_rows(3, (10, 11), **marks))
    assert errors == {7: False, 8: True, 9: True, 10: True, 11: False}


def test_bad_k_and_bad_v_in_different_slots():
    # K bad at 2, V bad at 6, SPAN = 2: rows 2, 3 see slot 2, rows 6, 7 see slot 6
    errors = {}
    for positions in ((1, 2, 3), (4, 5, 6), (7, 8, 9)):
        errors.update(error_rows(2, positions, bad_k=(2,), bad_v=(6,)))
    assert errors == {1: False, 2: True, 3: True, 4: False, 5: False, 6: True, 7: True,
                      8: False, 9: False}


def test_bad_slots_in_every_mark_group():
    # the span run's case: slot 34g + 1 bad in group g (511 in group 15) and
    # slot 64 bad too, read with SPAN = 2 by rows at 34g to 34g + 3. The Q
    # stream walks up to each read under CHUNK_LEN = 1.
    bad_k = {34 * group + 1 for group in range(0, 15, 3)} | {511}
    bad_v = {34 * group + 1 for group in range(1, 15, 3)} | {511}
    moved_v = {34 * group + 1 for group in range(2, 15, 3)} | {64}
    engine = engine_with(chunk_len=512)
    for slot in range(512):
        if slot in moved_v:
            engine.push_row(am.KIND_K, slot, 0, [0] * 64)
            engine.push_row(am.KIND_V, slot + 1, 0, [bf16_power(0)] * 64)
        else:
            push_keys(engine, slot, [0], [0], bad_k=(0,) if slot in bad_k else (),
                      bad_v=(0,) if slot in bad_v else ())
    marked = [slot for slot in range(512) if engine.k_bad[slot] or engine.v_bad[slot]]
    assert marked == sorted(bad_k | bad_v | moved_v)
    assert len({slot // 32 for slot in marked}) == 16
    assert not engine.write(am.SPAN, 2)

    errors = {}
    position = 0
    for group in range(16):
        first = min(34 * group, 508)
        if first // 64 != position // 64:
            position = first // 64 * 64
        if position < first:
            assert not engine.write(am.CHUNK_LEN, 1)
            walk(engine, position, first)
            assert not engine.write(am.CHUNK_LEN, 512)
        start = len(engine.output)
        for read in range(first, first + 4):
            engine.push_row(am.KIND_Q, read, 0, [ONE] * 64, pass_end=read == first + 3)
        rows = engine.output[start:]
        assert [row.position for row in rows] == list(range(first, first + 4))
        errors[group] = [int(row.error) for row in rows]
        position = first + 4
    assert errors == {**{group: [0, 1, 1, 0] for group in range(15)}, 15: [0, 0, 0, 1]}

    # chunk_start clears every mark
    assert not engine.write(am.CTRL, 5)
    assert not any(engine.k_bad) and not any(engine.v_bad)


# the rule against an independent form on random cases

def test_mask_and_range_on_random_cases():
    rng = random.Random(2024)
    for case in range(150):
        chunk_base = rng.choice([0, 1, 63, 0x7FFF, 0xFF00, 0xFFC0, 0xFFF0, 0xFFFE, 0xFFFF,
                                 rng.randrange(0x10000)])
        chunk_len = rng.randint(1, 24)
        span = rng.choice([0, 1, 2, 3, 7, 16, 0x40, 0x8000, 0xFFFE, 0xFFFF, rng.randrange(0x10000)])
        # a Q row at a multiple of 64 would wait for its seed, so it moves up by one
        positions = [min(0xFFFF, max(0, chunk_base + rng.randint(-4, 30))) for _ in range(4)]
        positions = sorted(p + 1 if p % 64 == 0 else p for p in positions)

        engine = am.AttentionEngine(4, trace=True)
        assert not engine.write(am.CHUNK_BASE, chunk_base)
        assert not engine.write(am.CHUNK_LEN, chunk_len)
        assert not engine.write(am.SPAN, span)
        assert not engine.write(am.CTRL, 1)
        for _ in range(chunk_len):
            engine.push_row(am.KIND_K, 1, 0, [ONE] * 64)
            engine.push_row(am.KIND_V, 1, 0, [ONE] * 64)
        for index, position in enumerate(positions):
            engine.push_row(am.KIND_Q, position, index, [ONE] * 64, pass_end=index == 3)
        assert len(engine.output) == 4, case

        last = min(chunk_len - 1, positions[-1] - chunk_base)
        slots = list(range(last + 1)) if last >= 0 else [None]
        for r, position in enumerate(positions):
            seen = [(entry["slot"], entry["masked"]) for entry in engine.trace if entry["row"] == r]
            want = [(slot, slot is None or slot not in visible(chunk_base, chunk_len, span,
                                                                  position, positions[-1]))
                    for slot in slots]
            assert seen == want, (case, chunk_base, chunk_len, span, positions, r)
            if span == 0:
                assert [masked for _, masked in seen] == [
                    slot is None or chunk_base + slot > position for slot in slots]
