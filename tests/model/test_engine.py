# Engine cases worked by hand

import json
import math
import random
import struct
import subprocess
import sys
from pathlib import Path

import pytest
from fractions import Fraction as F

import attn_formats as fmt
import attn_model as am

MODEL = Path(__file__).resolve().parents[2] / "model" / "attn_model.py"

# BF16 codes
ONE = 0x3F80
TWO = 0x4000
EIGHTH = 0x3E00
SIXTEENTH = 0x3D80

# E4M3 codes
E_ONE, E_MINUS_ONE = 0x38, 0xB8
E_HALF, E_MINUS_HALF = 0x30, 0xB0
E_QUARTER, E_MINUS_QUARTER = 0x28, 0xA8

Q16_ONE = 0x10000
Q16_HALF = 0x08000
Q16_QUARTER = 0x04000
Q16_MINUS_QUARTER = 0x3C000

M_EMPTY_FIELD = 0x80000000


def bf16(x):
    """BF16 code of a float, rounded to nearest even."""
    bits = struct.unpack("<I", struct.pack("<f", x))[0]
    return (bits + 0x7FFF + (bits >> 16 & 1)) >> 16


def pairs(x, y):
    return [x, y] * 32


def set_rope(engine, seeds, step=(Q16_ONE, 0)):
    """Seeds {window index: (cos, sin)} for every pair, the same step for every pair."""
    for index, (cos, sin) in seeds.items():
        for pair in range(32):
            entry = index * 32 + pair
            assert not engine.write(am.SEED_BASE + 8 * entry, cos)
            assert not engine.write(am.SEED_BASE + 8 * entry + 4, sin)
    for pair in range(32):
        assert not engine.write(am.STEP_BASE + 8 * pair, step[0])
        assert not engine.write(am.STEP_BASE + 8 * pair + 4, step[1])


def identity_engine(resident_rows=4, chunk_len=512):
    """Every seed (1, 0) and every step (1, 0), so the RoPE only converts."""
    engine = am.AttentionEngine(resident_rows)
    set_rope(engine, {index: (Q16_ONE, 0) for index in range(8)})
    assert not engine.write(am.CHUNK_LEN, chunk_len)
    assert not engine.write(am.CTRL, 1)
    return engine


def push_kv(engine, position, k, v):
    engine.push_row(am.KIND_K, position, 0, [k] * 64)
    engine.push_row(am.KIND_V, position, 0, [v] * 64)


def row_beats(kind, position, elements, tlast_beats=(15,)):
    tuser = position << 4 | kind
    result = []
    for beat in range(16):
        tdata = sum(elements[4 * beat + e] << 16 * e for e in range(4))
        result.append((tdata, tuser, int(beat in tlast_beats)))
    return result


def fields(row):
    return (row.error, row.position, row.head, row.l, row.m)


# RoPE rule order

def k_codes_at(engine, position):
    rows = [row for row in engine.converted if row.kind == am.KIND_K and row.position == position]
    assert len(rows) == 1
    return rows[0].codes


def q_codes_at(engine, position, head=0):
    rows = [row for row in engine.converted
            if row.kind == am.KIND_Q and row.position == position and row.head == head]
    assert len(rows) == 1
    return rows[0].codes


def test_reseed_and_rule_order_at_62_to_66_and_126_to_130():
    # A quarter-turn step (C = 0, S = 1) maps (c, s) to (-s, c). With x = 1, y = 0 every pair
    # shows x' = c, y' = s.
    # Window 0 seed (1, 0): position p holds the state turned p times, so
    #   62 = 4 * 15 + 2: (-1, 0); 63: (0, -1); stepping would give (1, 0) at 64.
    # Window 1 seed (0.5, 0.25) at 64: 65 (-0.25, 0.5), 66 (-0.5, -0.25);
    #   126 = 64 + 62: (-0.5, -0.25); 127 (0.25, -0.5); stepping would give (0.5, 0.25) at 128.
    # Window 2 seed (-0.25, 0.5) at 128: 129 (-0.5, -0.25), 130 (0.25, -0.5).
    expected = {
        62: (E_MINUS_ONE, 0), 63: (0, E_MINUS_ONE), 64: (E_HALF, E_QUARTER),
        65: (E_MINUS_QUARTER, E_HALF), 66: (E_MINUS_HALF, E_MINUS_QUARTER),
        126: (E_MINUS_HALF, E_MINUS_QUARTER), 127: (E_QUARTER, E_MINUS_HALF),
        128: (E_MINUS_QUARTER, E_HALF), 129: (E_MINUS_HALF, E_MINUS_QUARTER),
        130: (E_QUARTER, E_MINUS_HALF),
    }

    # the K stream
    engine = am.AttentionEngine(4)
    seeds = {0: (Q16_ONE, 0), 1: (Q16_HALF, Q16_QUARTER), 2: (Q16_MINUS_QUARTER, Q16_HALF)}
    set_rope(engine, seeds, step=(0, Q16_ONE))
    assert not engine.write(am.CTRL, 1)
    for position in range(131):
        engine.push_row(am.KIND_K, position, 0, pairs(ONE, 0))
        engine.push_row(am.KIND_V, position, 0, [0] * 64)
    for position, pair in expected.items():
        assert k_codes_at(engine, position) == list(pair) * 32, position

    # the Q stream, one row a block; heads 1 to 3 at 64 and 128 reuse the reseeded state
    for position in range(131):
        heads = range(4) if position in (64, 128) else range(1)
        for head in heads:
            engine.push_row(am.KIND_Q, position, head, pairs(ONE, 0), pass_end=head == heads[-1])
    for position, pair in expected.items():
        assert q_codes_at(engine, position) == list(pair) * 32, position
    for head in (1, 2, 3):
        assert q_codes_at(engine, 64, head) == [E_HALF, E_QUARTER] * 32
        assert q_codes_at(engine, 128, head) == [E_MINUS_QUARTER, E_HALF] * 32
    assert engine.status & am.ERR_ROPE_SEQUENCE == 0
    assert not any(row.error for row in engine.output)


def test_sequencing_error():
    # Quarter-turn step. Q at 0 reseeds (1, 0); Q at 2 is neither reuse, reseed nor step: it is
    # rotated with the state of 0, (1, 0), and leaves it; Q at 1 then steps to (0, 1).
    engine = am.AttentionEngine(4)
    set_rope(engine, {0: (Q16_ONE, 0)}, step=(0, Q16_ONE))
    assert not engine.write(am.CHUNK_LEN, 1)
    assert not engine.write(am.CTRL, 1)
    push_kv(engine, 0, 0, 0)
    for position in (0, 2, 1):
        engine.push_row(am.KIND_Q, position, 0, pairs(ONE, 0), pass_end=True)

    assert q_codes_at(engine, 0) == [E_ONE, 0] * 32
    assert q_codes_at(engine, 2) == [E_ONE, 0] * 32
    assert q_codes_at(engine, 1) == [0, E_ONE] * 32
    assert [(row.position, row.error) for row in engine.output] == [
        (0, False), (2, True), (1, False)]
    assert engine.status & am.ERR_ROPE_SEQUENCE

    # after an abort the state is invalid: a row at 5 rotates with zeros and is flagged
    assert not engine.write(am.CTRL, 2)
    assert not engine.write(am.CTRL, 1)
    assert not engine.write(am.STATUS, am.ERR_ROPE_SEQUENCE)
    engine.push_row(am.KIND_Q, 5, 0, pairs(ONE, 0), pass_end=True)
    assert q_codes_at(engine, 5) == [0] * 64
    assert engine.output[-1].error and engine.status & am.ERR_ROPE_SEQUENCE


def test_k_stream_sequencing_error_marks_slot():
    # K rows at 0, 1, 3, 2 (swapped): slot 2 holds 3 (rule 4 and a position error), slot 3 holds 2
    # (a step from 1, but a position error). The block (1, 2) visits slots 0 to 2: the row at 1
    # has bad slot 2 masked and no error, the row at 2 sees it. The row at 3 sees both.
    engine = identity_engine(chunk_len=4)
    for position in (0, 1, 3, 2):
        push_kv(engine, position, 0, 0)
    assert engine.k_bad[:4] == [False, False, True, True]
    assert engine.v_bad[:4] == [False, False, True, True]
    assert engine.status & am.ERR_KV_POSITION and engine.status & am.ERR_ROPE_SEQUENCE
    engine.push_row(am.KIND_Q, 0, 0, [0] * 64, pass_end=True)
    engine.push_row(am.KIND_Q, 1, 0, [0] * 64)
    engine.push_row(am.KIND_Q, 2, 0, [0] * 64, pass_end=True)
    engine.push_row(am.KIND_Q, 3, 0, [0] * 64, pass_end=True)
    assert [(row.position, row.error) for row in engine.output] == [
        (0, False), (1, False), (2, True), (3, True)]


# WINDOW_WAIT

def test_window_wait_release():
    # Keys 0 to 3 in window 0 with seed (1, 0). Q at 512 needs seed index (512 - 0) / 64 = 8:
    # the row is held. Seed 0 is rewritten to (0.5, 0) while it waits, a WINDOW_BASE of 576 still
    # leaves 512 below the window, and 512 releases it with index 0. With x = y = 1:
    # x' = 1 * 0.5 - 1 * 0 = 0.5 and y' = 1 * 0 + 1 * 0.5 = 0.5.
    engine = identity_engine(chunk_len=4)
    for position in range(4):
        push_kv(engine, position, ONE, ONE)
    assert k_codes_at(engine, 0) == [E_ONE] * 64

    engine.push_row(am.KIND_Q, 512, 0, [ONE] * 64, pass_end=True)
    assert engine.status & am.STATUS_WINDOW_WAIT
    assert not engine.status & am.STATUS_IDLE
    assert engine.output == []

    assert engine.write(am.CHUNK_BASE, 0)              # not idle: refused
    assert not engine.write(am.STEP_BASE, Q16_ONE)     # the RoPE holds a row in WINDOW_WAIT
    for pair in range(32):
        assert not engine.write(am.SEED_BASE + 8 * pair, Q16_HALF)
    assert engine.status & am.STATUS_WINDOW_WAIT       # seeds alone do not release it
    assert not engine.write(am.WINDOW_BASE, 576)
    assert engine.status & am.STATUS_WINDOW_WAIT
    assert not engine.write(am.WINDOW_BASE, 512)
    assert not engine.status & am.STATUS_WINDOW_WAIT

    assert q_codes_at(engine, 512) == [E_HALF] * 64
    # s = 64 * 0.5 * 1 = 32 for each of the 4 keys: m = 32, p = 1, l = 4, O = 4
    row = engine.output[0]
    assert fields(row) == (False, 512, 0, 0x40800000, 32)
    assert row.o == [0x40800000] * 64
    assert engine.status & am.STATUS_IDLE


def test_window_wait_below_window_base():
    # WINDOW_BASE = 64: K at 0 lies below the window and waits; WINDOW_BASE = 0 releases it
    engine = identity_engine(chunk_len=1)
    assert not engine.write(am.WINDOW_BASE, 64)
    engine.push_row(am.KIND_K, 0, 0, [ONE] * 64)
    assert engine.status & am.STATUS_WINDOW_WAIT and engine.converted == []
    assert not engine.write(am.WINDOW_BASE, 0)
    assert k_codes_at(engine, 0) == [E_ONE] * 64


def test_chunk_start_clears_bad_marks():
    # chunk 0: slot 0 bad (V frame error); after chunk_start the good rows of chunk 64 refill it
    engine = identity_engine(chunk_len=1)
    engine.push_row(am.KIND_K, 0, 0, [0] * 64)
    for beat in row_beats(am.KIND_V, 0, [0] * 64, tlast_beats=(0, 15)):
        engine.push_beat(*beat)
    assert engine.v_bad[0]
    assert not engine.write(am.CTRL, 5)
    assert not engine.write(am.CHUNK_BASE, 64)
    push_kv(engine, 64, 0, ONE)
    engine.push_row(am.KIND_Q, 64, 0, [0] * 64, pass_end=True)
    assert [(row.position, row.error) for row in engine.output] == [(64, False)]


def test_window_base_keeps_low_bits_zero():
    engine = am.AttentionEngine(4)
    assert not engine.write(am.WINDOW_BASE, 0xFFFF)
    assert engine.read(am.WINDOW_BASE) == (False, 0xFFC0)


# blocks

def straddle_engine():
    # Chunk 0 holds K/V 0 only, so that the K stream is valid at 0; chunk 1 has CHUNK_BASE 1.
    engine = identity_engine(resident_rows=12, chunk_len=1)
    push_kv(engine, 0, 0, 0)
    assert engine.status & am.STATUS_IDLE
    assert not engine.write(am.CTRL, 5)
    assert not engine.write(am.CHUNK_BASE, 1)
    assert not engine.write(am.CHUNK_LEN, 4)
    assert (engine.k_count, engine.v_count) == (0, 0)

    # slot 0 = position 1: K 1/8, V 1; slot 1 = position 2: K 1/16, V 2
    push_kv(engine, 1, EIGHTH, ONE)
    push_kv(engine, 2, SIXTEENTH, TWO)
    push_kv(engine, 3, 0, 0)
    push_kv(engine, 4, 0, 0)
    return engine


def push_block(engine, positions, pass_end=False):
    rows = [(position, head) for position in positions for head in range(4)]
    for index, (position, head) in enumerate(rows):
        engine.push_row(am.KIND_Q, position, head, [ONE] * 64,
                        pass_end=pass_end and index == len(rows) - 1)


# Q = 1 in every column. Slot 0: s = 64 / 8 = 8, m = 8, p = 1, l = 1, O = 1.
# Slot 1: s = 64 / 16 = 4, m stays 8, d = 4, p = 2^-4: l = 1.0625, O = 1 + 2 / 16 = 1.125.
AT_0 = (False, 0, fmt.FP32_ZERO, M_EMPTY_FIELD, [0] * 64)
AT_1 = (False, 1, 0x3F800000, 8, [0x3F800000] * 64)
AT_2 = (False, 2, 0x3F880000, 8, [0x3F900000] * 64)


def summary(row):
    return (row.error, row.position, row.l, row.m & 0xFFFFFFFF, row.o)


def test_block_straddling_chunk_base_and_clearing_slot():
    engine = straddle_engine()

    # blocks 0 to 2 fill both O sets with nonzero rows
    push_block(engine, (0, 1, 2))
    push_block(engine, (2, 2, 2))
    push_block(engine, (2, 2, 2))
    assert [summary(row) for row in engine.output[12:]] == [AT_2] * 24

    # block 3 (set 1) straddles CHUNK_BASE = 1: visited slots 0 .. min(3, 2 - 1) = 1;
    # the rows at 0 are masked at both keys and must load zeros over block 1's rows
    push_block(engine, (0, 1, 2))
    block3 = engine.output[36:48]
    assert [summary(row) for row in block3] == [AT_0] * 4 + [AT_1] * 4 + [AT_2] * 4
    assert [row.head for row in block3] == [0, 1, 2, 3] * 3

    # block 4 (set 0) lies wholly before the chunk: 0 - 1 < 0, one clearing slot
    push_block(engine, (0,), pass_end=True)
    assert [summary(row) for row in engine.output[48:]] == [AT_0] * 4
    assert engine.status & am.STATUS_IDLE


@pytest.mark.parametrize("counts", [(4,), (8,), (12,), (5,), (4, 8, 12, 1), (12, 12, 3)])
def test_pass_end(counts):
    # Keys 0..7 with K = 0 and V = 1: every visible key has s = 0, p = 1, so a row at position q
    # has l = O = q + 1 and m = 0. Rows go position-major from position 1 of each block.
    engine = identity_engine(resident_rows=12, chunk_len=8)
    for position in range(8):
        push_kv(engine, position, 0, ONE)
    expected = []
    for count in counts:
        base = len(expected) // 4 % 4
        for index in range(count):
            position = base + index // 4
            engine.push_row(am.KIND_Q, position, index % 4, [ONE] * 64,
                            pass_end=index == count - 1)
            expected.append((position, index % 4))
        # the block drains without waiting for a successor
        assert [(row.position, row.head) for row in engine.output] == expected
    for row in engine.output:
        value = fmt.fp32_from_value(row.position + 1)
        assert (row.l, row.m, row.o) == (value, 0, [value] * 64)
    assert engine.status & am.STATUS_IDLE


def test_open_block_waits_without_pass_end():
    engine = identity_engine(resident_rows=8, chunk_len=2)
    push_kv(engine, 0, 0, ONE)
    push_kv(engine, 1, 0, ONE)
    push_block(engine, (0,))
    assert engine.output == [] and not engine.status & am.STATUS_IDLE
    push_block(engine, (1,))
    assert len(engine.output) == 8


def test_order_breach_and_abort():
    # Three blocks of Q before any K: block 2 needs the set of block 0, which waits for keys
    # that sit behind block 2 in the stream, so the ingress stops for good.
    engine = identity_engine(resident_rows=4, chunk_len=4)
    for position in range(3):
        push_block(engine, (position,))
    for position in range(3):
        push_kv(engine, position, 0, ONE)
    assert engine.output == [] and (engine.k_count, engine.v_count) == (0, 0)
    assert not engine.status & am.STATUS_IDLE

    # abort: blocks dropped, the rest of the held row and every later beat discarded
    assert not engine.write(am.CTRL, 2)
    assert engine.status & am.STATUS_FLUSHING and engine.read(am.CTRL) == (False, 0)
    push_kv(engine, 0, 0, ONE)
    assert (engine.k_count, engine.v_count) == (0, 0)
    assert engine.status & am.STATUS_IDLE

    # enable ends flushing at the row boundary; a new pass runs from position 0
    assert not engine.write(am.CTRL, 1)
    assert not engine.status & am.STATUS_FLUSHING
    push_kv(engine, 0, 0, ONE)
    push_block(engine, (0,))
    assert [(row.position, row.error, row.l) for row in engine.output] == [
        (0, False, 0x3F800000)] * 4


def test_abort_mid_row_flushes_to_boundary():
    engine = identity_engine(chunk_len=4)
    tuser = 1 << 4 | am.KIND_K
    for beat in range(5):
        engine.push_beat(0, tuser, 0)
    assert not engine.write(am.CTRL, 2)
    assert not engine.write(am.CTRL, 1)
    assert engine.status & am.STATUS_FLUSHING   # 11 beats of the row still to come
    for beat in range(5, 16):
        engine.push_beat(0, tuser, beat == 15)
    assert not engine.status & am.STATUS_FLUSHING
    assert engine.k_count == 0 and engine.status & am.ERR_FRAME == 0
    push_kv(engine, 0, 0, ONE)
    assert (engine.k_count, engine.v_count) == (1, 1)


# framing

def test_frame_errors():
    engine = identity_engine(chunk_len=4)

    # an early tlast on beat 3: the row still takes 16 beats and its slot is bad
    for beat in row_beats(am.KIND_K, 0, [0] * 64, tlast_beats=(3, 15)):
        engine.push_beat(*beat)
    engine.push_row(am.KIND_V, 0, 0, [ONE] * 64)
    assert engine.k_count == 1 and engine.k_bad[0] and engine.status & am.ERR_FRAME

    # beat 15 without tlast: after the row, beats are dropped through the next tlast
    assert not engine.write(am.STATUS, am.ERR_FRAME)
    for beat in row_beats(am.KIND_K, 1, [0] * 64, tlast_beats=()):
        engine.push_beat(*beat)
    engine.push_beat(0x1234, am.KIND_K, 0)
    engine.push_beat(0x5678, am.KIND_K, 1)
    engine.push_row(am.KIND_V, 1, 0, [ONE] * 64)
    assert (engine.k_count, engine.v_count) == (2, 2)
    assert engine.k_bad[1] and not engine.v_bad[1]

    # a reserved kind is consumed and dropped
    assert not engine.write(am.STATUS, am.ERR_FRAME)
    engine.push_row(am.KIND_RESERVED, 2, 0, [ONE] * 64)
    assert (engine.k_count, engine.v_count) == (2, 2) and engine.status & am.ERR_FRAME
    assert engine.status & am.STATUS_IDLE

    # a Q row at 0 sees the bad slot 0: error; position 1 sees slots 0 and 1
    engine.push_row(am.KIND_Q, 0, 0, [0] * 64, pass_end=True)
    assert engine.output[-1].error


def test_frame_error_on_q_row_flags_output():
    engine = identity_engine(chunk_len=1)
    push_kv(engine, 0, 0, ONE)
    for beat in row_beats(am.KIND_Q | 0, 0, [0] * 64, tlast_beats=(7, 15)):
        engine.push_beat(*beat)
    engine.push_row(am.KIND_Q, 0, 1, [0] * 64, pass_end=True)
    assert [row.error for row in engine.output] == [True, False]


# registers

def test_register_rules():
    engine = am.AttentionEngine(4)
    assert engine.read(am.CHUNK_LEN) == (False, 512)
    assert engine.write(am.CHUNK_LEN, 0)
    assert engine.write(am.CHUNK_LEN, 513)
    assert not engine.write(am.CHUNK_LEN, 512)
    assert not engine.write(0x014, 0) and engine.read(0x014) == (False, 0)
    assert engine.write(0x018, 0) and engine.read(0x018)[0]
    assert engine.write(am.STEP_BASE + 1, 0)

    # step words read back sign-extended
    assert not engine.write(am.STEP_BASE + 4, 0x3FFFF)
    assert engine.read(am.STEP_BASE + 4) == (False, 0xFFFFFFFF)

    # a seed write changes only its half of the entry
    assert not engine.write(am.SEED_BASE + 8, 0x20000)
    assert not engine.write(am.SEED_BASE + 12, 0x00005)
    assert engine.read(am.SEED_BASE + 8) == (False, 0xFFFE0000)
    assert engine.read(am.SEED_BASE + 12) == (False, 5)

    # mid-row: no step, seed or WINDOW_BASE access, no chunk registers
    assert not engine.write(am.CTRL, 1)
    engine.push_beat(0, am.KIND_V, 0)
    assert engine.write(am.STEP_BASE, 0)
    assert engine.write(am.SEED_BASE, 0)
    assert engine.read(am.SEED_BASE)[0]
    assert engine.write(am.WINDOW_BASE, 0)
    assert engine.write(am.CHUNK_BASE, 0)
    assert engine.write(am.CTRL, 5)                    # chunk_start refused, enable unchanged
    assert engine.read(am.CTRL) == (False, 1)
    status = engine.read(am.STATUS)[1]
    assert status & am.STATUS_BUSY and not status & am.STATUS_IDLE


def test_nan_sticky_and_write_one_to_clear():
    engine = identity_engine(chunk_len=1)
    engine.push_row(am.KIND_V, 0, 0, [0x7FC0] + [ONE] * 63)
    assert engine.v_slots[0][:2] == [0x7E, E_ONE]
    engine.push_row(am.KIND_K, 0, 0, [0x0001] * 64)
    status = engine.status
    assert status & am.ERR_NAN and not status & am.ERR_FRAME
    assert not engine.write(am.STATUS, am.ERR_FRAME)
    assert engine.status & am.ERR_NAN
    assert not engine.write(am.STATUS, am.ERR_NAN)
    assert not engine.status & am.ERR_NAN


def test_kv_held_at_chunk_len():
    # A K row past CHUNK_LEN is held and the engine is busy, but chunk_start is
    # accepted for it and the row then fills slot 0 of the new chunk.
    engine = identity_engine(chunk_len=1)
    push_kv(engine, 0, 0, ONE)
    engine.push_row(am.KIND_K, 1, 0, [0] * 64)
    assert engine.k_count == 1 and not engine.status & am.STATUS_IDLE
    assert not engine.write(am.CTRL, 5)
    assert engine.k_count == 1 and engine.v_count == 0
    assert engine.k_bad[0]


def test_held_row_takes_the_new_chunk_base():
    # the next chunk's base is written while the row is held, then chunk_start
    engine = identity_engine(chunk_len=1)
    push_kv(engine, 0, 0, ONE)
    engine.push_row(am.KIND_K, 1, 0, [0] * 64)
    assert not engine.write(am.CHUNK_BASE, 1)
    assert not engine.write(am.CTRL, 5)
    assert engine.k_count == 1 and not engine.k_bad[0]


def test_chunk_start_refused_while_block_runs():
    # a Q row loaded into an open block keeps chunk_start out
    engine = identity_engine(chunk_len=1)
    push_kv(engine, 0, 0, ONE)
    engine.push_row(am.KIND_Q, 0, 0, [0] * 64)
    assert engine.write(am.CTRL, 5)


# egress ports

def test_egress_beats():
    row = am.OutputRow(error=True, position=0x1234, head=2, l=0x3F800000, m=am.fmt.M_EMPTY,
                       o=list(range(0x100, 0x140)))
    beats = row.beats()
    assert len(beats) == 8
    tuser = 1 << 82 | 0x1234 << 66 | 2 << 64 | 0x3F800000 << 32 | 0x80000000
    for index, (tdata, beat_tuser, tlast) in enumerate(beats):
        assert beat_tuser == tuser
        assert tlast == (index == 7)
        for column in range(8):
            assert tdata >> 32 * column & 0xFFFFFFFF == 0x100 + 8 * index + column
    assert beats[7][0] >> 224 == 0x13F


# tile and spine operators

def test_tile_operators():
    # q = (1, 2, -1, 2^-9), k = (1, 1, 2, 2^-9): 1 + 2 - 2 + 2^-18
    q_data = 0x01B84038
    kv_k = 0x01403838
    assert am.tile_score(q_data, kv_k) == (1 << 18) + 1

    # 4 * (-448 * 448) in 39-bit two's complement
    assert am.tile_score(0xFEFEFEFE, 0x7E7E7E7E) == (1 << 39) - 4 * (196 << 28)

    # O = (1, 1, 2^24, -1), p = 1, shift = 1, v = (1, 0, 2, 1):
    # 0.5 + 1 = 1.5; 0.5 + 0 = 0.5; 2^23 + 2 exact; -0.5 + 1 = 0.5
    o_data = 0xBF800000 << 96 | 0x4B800000 << 64 | 0x3F800000 << 32 | 0x3F800000
    new = am.tile_update(o_data, 0x38, 1, 0x38400038, False)
    assert new == 0x3F000000 << 96 | 0x4B000002 << 64 | 0x3F000000 << 32 | 0x3FC00000

    # sixteen partial scores of -1 sum to -16 in 43 bits
    assert am.score_tree([(1 << 39) - (1 << 18)] * 16) == (1 << 43) - 16 * (1 << 18)


def test_softmax_row():
    row = am.SoftmaxRow()
    # first key masked: m reset, l = 0, p = 0
    assert row.apply(0, True, True) == (0, 0)
    assert (row.m, row.l, row.seen) == (fmt.M_EMPTY, 0, False)
    # s = 2.5: m = 3, d = 0.5, p = 0x33 (0.6875), l = 0.6875
    assert row.apply(5 << 17, False, False) == (0x33, 0)
    assert (row.m, row.l) == (3, 0x3F300000)
    # s = 10: m = 10, shift 7, p = 1, l = 0.6875 / 128 + 1
    assert row.apply(10 << 18, False, False) == (0x38, 7)
    assert row.l == fmt.fp32_from_value(F(11, 16) / 128 + 1)
    # masked later key: nothing changes
    assert row.apply(100 << 18, True, False) == (0, 0)
    assert row.m == 10


def test_trace_of_softmax_messages():
    # Keys 1/8 and 1/16 against Q = 1 at position 1: scores 8 and 4 (sums 8 * 2^18 and 4 * 2^18),
    # p = 1 then 2^-4 (0x18) with shift 0; only the first key carries first.
    engine = am.AttentionEngine(4, trace=True)
    set_rope(engine, {0: (Q16_ONE, 0)})
    assert not engine.write(am.CHUNK_LEN, 2)
    assert not engine.write(am.CTRL, 1)
    push_kv(engine, 0, EIGHTH, ONE)
    push_kv(engine, 1, SIXTEENTH, ONE)
    engine.push_row(am.KIND_Q, 0, 0, [ONE] * 64, pass_end=True)
    engine.push_row(am.KIND_Q, 1, 0, [ONE] * 64, pass_end=True)
    second = [(entry["slot"], entry["first"], entry["masked"], entry["score_sum"], entry["p"],
               entry["shift"]) for entry in engine.trace if entry["block"] == 1]
    assert second == [(0, True, False, 8 << 18, 0x38, 0), (1, False, False, 4 << 18, 0x18, 0)]
    first = [(entry["slot"], entry["masked"], entry["p"]) for entry in engine.trace
             if entry["block"] == 0]
    assert first == [(0, False, 0x38)]


# a small attention example against floating point

def test_attention_against_float():
    rng = random.Random(7)
    theta = [10000 ** (-pair / 32) for pair in range(32)]
    steps = [(fmt.rne16(F(math.cos(t))), fmt.rne16(F(math.sin(t)))) for t in theta]

    engine = am.AttentionEngine(4)
    for pair in range(32):
        assert not engine.write(am.SEED_BASE + 8 * pair, Q16_ONE)
        assert not engine.write(am.STEP_BASE + 8 * pair, steps[pair][0])
        assert not engine.write(am.STEP_BASE + 8 * pair + 4, steps[pair][1])
    assert not engine.write(am.CHUNK_LEN, 8)
    assert not engine.write(am.CTRL, 1)

    def random_row():
        return [bf16(rng.uniform(-1, 1)) for _ in range(64)]

    inputs = {}
    for position in range(8):
        for kind in (am.KIND_K, am.KIND_V):
            inputs[kind, position, 0] = random_row()
            engine.push_row(kind, position, 0, inputs[kind, position, 0])
    for position in range(8):
        for head in range(4):
            inputs[am.KIND_Q, position, head] = random_row()
            engine.push_row(am.KIND_Q, position, head, inputs[am.KIND_Q, position, head],
                            pass_end=head == 3)
    assert len(engine.output) == 32
    assert not any(row.error for row in engine.output)

    def value(code):
        return float(fmt.e4m3_value(code))

    # rotation: within one E4M3 step of the exact rotation by position * theta
    converted = {(row.kind, row.position, row.head): row.codes for row in engine.converted}
    for key, codes in converted.items():
        if key[0] == am.KIND_V:
            continue
        elements = [float(fmt.bf16_value(code)[0]) for code in inputs[key]]
        for pair in range(32):
            angle = key[1] * theta[pair]
            x, y = elements[2 * pair], elements[2 * pair + 1]
            exact = (x * math.cos(angle) - y * math.sin(angle),
                     x * math.sin(angle) + y * math.cos(angle))
            for got, want in zip((codes[2 * pair], codes[2 * pair + 1]), exact):
                assert abs(value(got) - want) <= abs(want) / 8 + 2 ** -9

    # attention on the converted codes: m, l and O / l
    for row in engine.output:
        q = [value(code) for code in converted[am.KIND_Q, row.position, row.head]]
        scores = []
        for slot in range(row.position + 1):
            k = [value(code) for code in converted[am.KIND_K, slot, 0]]
            scores.append(sum(a * b for a, b in zip(q, k)))
        m = math.ceil(max(scores))
        weights = [2 ** (s - m) for s in scores]
        total = sum(weights)
        assert row.m == m
        assert abs(float(fmt.fp32_value(row.l)) - total) <= 0.07 * total
        values = [[value(code) for code in converted[am.KIND_V, slot, 0]]
                  for slot in range(row.position + 1)]
        for column in range(64):
            want = sum(w * v[column] for w, v in zip(weights, values)) / total
            got = float(fmt.fp32_value(row.o[column])) / float(fmt.fp32_value(row.l))
            assert abs(got - want) <= 0.06


# command line

def test_command_line(tmp_path):
    scenario = tmp_path / "scenario.jsonl"
    lines = [
        {"op": "write", "addr": am.CHUNK_LEN, "data": 1},
        {"op": "write", "addr": "0x800", "data": "0x10000"},
        {"op": "write", "addr": am.CTRL, "data": 1},
        {"op": "row", "kind": 1, "position": 0, "data": [0] * 64},
        {"op": "row", "kind": 2, "position": 0, "data": ["0x3f80"] * 64},
        {"op": "row", "kind": 0, "position": 0, "head": 3, "pass_end": 1, "data": [ONE] * 64},
        {"op": "read", "addr": am.STATUS},
    ]
    scenario.write_text("# one key, one query\n" + "\n".join(json.dumps(x) for x in lines) + "\n")
    result = subprocess.run([sys.executable, str(MODEL), str(scenario), "--resident-rows", "4"],
                            capture_output=True, text=True, check=True)
    events = [json.loads(line) for line in result.stdout.splitlines()]
    beats = [event for event in events if event["type"] == "beat"]
    assert len(beats) == 8 and {beat["op"] for beat in beats} == {5}
    # K = 0 gives s = 0 whatever Q holds: m = 0, p = 1, l = 1 and O = V = 1
    tuser = int(beats[0]["tuser"], 16)
    assert tuser == 3 << 64 | 0x3F800000 << 32
    assert int(beats[0]["tdata"], 16) == sum(0x3F800000 << 32 * j for j in range(8))
    assert [beat["tlast"] for beat in beats] == [0] * 7 + [1]
    assert events[-2] == {"type": "apb", "op": 6, "write": 0, "addr": 4, "pslverr": 0,
                          "rdata": "0x00000002"}
    assert events[-1]["type"] == "end"

    rows = subprocess.run([sys.executable, str(MODEL), str(scenario), "--rows", "--converted",
                           "--resident-rows", "4"], capture_output=True, text=True, check=True)
    kinds = [json.loads(line)["type"] for line in rows.stdout.splitlines()]
    assert kinds.count("row") == 1 and kinds.count("conv") == 3

    assert "scenario" in subprocess.run([sys.executable, str(MODEL), "--help"],
                                        capture_output=True, text=True, check=True).stdout
