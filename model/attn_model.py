#!/usr/bin/env python3
"""Transaction-level reference model of daejeon_attn.

The engine takes a list of operations in order: APB writes and reads, and
ingress beats. After every operation it runs as far as it can, so each
register access sees the state reached once everything before it has
settled. A testbench that compares against this model must give the design
the same chance: it waits for the rows that the model sends before an access
whose outcome depends on state (CHUNK_BASE, CHUNK_LEN and chunk_start need
idle, and so do SPAN writes; step, seed and WINDOW_BASE accesses need no row
inside the RoPE).

Abort is modelled only where it is deterministic. At an abort the model drops
every block that has not finished, discards the row held or in progress and
every beat after it until enable is written 1 (then up to the next row
boundary), and invalidates both RoPE states. Rows that the design could have
finished before the abort took effect are sent by the model, so the testbench
must wait for them before it writes abort. Left to the testbench: which part
of a row that is being sent completes on the port, how many beats of a held
row the ingress took, and a nan error from a row that was held at the Q set
or CHUNK_LEN limit and then aborted (the model raises none). Resets, the APB
timing and the egress back-pressure are not modelled.

Scenario file (JSON lines; numbers may also be strings such as "0x3f80"):

    {"op": "write", "addr": 8, "data": 0}
    {"op": "read", "addr": 4}
    {"op": "beat", "tdata": 0, "tuser": 0, "tlast": 0}
    {"op": "row", "kind": 1, "position": 0, "head": 0, "pass_end": 0, "data": [64 BF16 codes]}

A "row" is shorthand for its 16 beats with tlast on beat 15; kind is 0 (Q),
1 (K), 2 (V) or 3. Blank lines and lines starting with # are skipped.

Expected file (JSON lines, in the order the events happen; "op" is the
0-based index of the scenario operation after which the event happened):

    {"type": "apb", "op": 0, "write": 1, "addr": 8, "pslverr": 0}
    {"type": "apb", "op": 1, "write": 0, "addr": 4, "pslverr": 0, "rdata": "0x00000002"}
    {"type": "beat", "op": 9, "row": 0, "beat": 0, "tdata": "0x...", "tuser": "0x...", "tlast": 0}
    {"type": "end", "status": "0x00000002", "k_count": 4, "v_count": 4}

tdata has 64 and tuser 21 hex digits. With --rows a line per output row is
written instead of its beats: {"type": "row", "op", "row", "error",
"position", "head", "l", "m", "o": [64 FP32 codes]}. With --converted the
converted stream of the RoPE is added as {"type": "conv", "kind",
"position", "head", "pass_end", "bad", "data": [64 E4M3 codes]}.
"""

import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field

import attn_formats as fmt

# register map
CTRL = 0x000
STATUS = 0x004
WINDOW_BASE = 0x008
CHUNK_BASE = 0x00C
CHUNK_LEN = 0x010
SPAN = 0x014
STEP_BASE = 0x100
SEED_BASE = 0x800

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_IDLE = 1 << 1
STATUS_WINDOW_WAIT = 1 << 2
STATUS_FLUSHING = 1 << 3
ERR_NAN = 1 << 8
ERR_ROPE_SEQUENCE = 1 << 9
ERR_FRAME = 1 << 10
ERR_KV_POSITION = 1 << 11
STICKY_MASK = ERR_NAN | ERR_ROPE_SEQUENCE | ERR_FRAME | ERR_KV_POSITION

KIND_Q, KIND_K, KIND_V, KIND_RESERVED = 0, 1, 2, 3
PAIRS = 32
COLUMNS = 64
SLOTS = 512
SEED_WINDOWS = 8


# tile and spine operators at their ports

def tile_score(q_data, kv_k):
    """Partial score port value (39-bit two's complement) for 32-bit q_data and kv_k."""
    q_codes = [q_data >> 8 * j & 0xFF for j in range(4)]
    k_codes = [kv_k >> 8 * j & 0xFF for j in range(4)]
    return fmt.to_twos(fmt.partial_score(q_codes, k_codes), 39)


def tile_update(o_data, prob_p, prob_shift, v_data, first):
    """New 128-bit O row of a tile from the old one, p, shift and the 32-bit V entry."""
    result = 0
    for j in range(4):
        o_code = o_data >> 32 * j & 0xFFFFFFFF
        v_code = v_data >> 8 * j & 0xFF
        result |= fmt.update_o(o_code, prob_p, v_code, prob_shift, first) << 32 * j
    return result


def score_tree(tile_scores):
    """43-bit sum of the sixteen 39-bit partial scores."""
    total = sum(fmt.from_twos(score, 39) for score in tile_scores)
    return fmt.to_twos(total, 43)


@dataclass
class SoftmaxRow:
    """Spine state of one resident row: m, l and whether a key was visible."""
    m: int = fmt.M_EMPTY
    l: int = fmt.FP32_ZERO
    seen: bool = False

    def apply(self, score_sum, masked, first):
        """One key for this row from the 43-bit score sum; returns (p, shift) codes."""
        if first:
            self.m = fmt.M_EMPTY
            self.seen = False
        if masked:
            if first:
                self.l = fmt.FP32_ZERO
            return 0, 0
        score = fmt.full_score_to_fp32(fmt.from_twos(score_sum, 43))
        m_new, shift = fmt.running_max(self.m, self.seen, score)
        p = fmt.probability(m_new, score)
        self.l = fmt.update_l(self.l, p, shift, first)
        self.m = m_new
        self.seen = True
        return p, shift


# engine state

@dataclass
class RopeState:
    valid: bool = False
    position: int = 0
    cos: list = field(default_factory=lambda: [0] * PAIRS)
    sin: list = field(default_factory=lambda: [0] * PAIRS)


@dataclass
class IngressRow:
    kind: int
    position: int
    head: int
    pass_end: bool
    flushed: bool
    beats: list = field(default_factory=list)
    frame_bad: bool = False
    rope_bad: bool = False
    cos: list = None
    sin: list = None


@dataclass
class QueryRow:
    position: int
    head: int
    bad: bool
    codes: list


@dataclass
class Block:
    number: int
    rows: list = field(default_factory=list)
    closed: bool = False
    done: bool = False


@dataclass
class OutputRow:
    error: bool
    position: int
    head: int
    l: int
    m: int
    o: list
    op: int = -1

    def beats(self):
        """The row's 8 egress beats as (tdata, tuser, tlast)."""
        tuser = (int(self.error) << 82 | self.position << 66 | self.head << 64
                 | self.l << 32 | self.m & 0xFFFFFFFF)
        result = []
        for beat in range(8):
            tdata = 0
            for j in range(8):
                tdata |= self.o[8 * beat + j] << 32 * j
            result.append((tdata, tuser, int(beat == 7)))
        return result


@dataclass
class ConvertedRow:
    kind: int
    position: int
    head: int
    pass_end: bool
    bad: bool
    codes: list


class AttentionEngine:
    """daejeon_attn at transaction level; see the module docstring for what it leaves out."""

    def __init__(self, resident_rows=12, trace=False):
        if resident_rows not in (4, 8, 12):
            raise ValueError("RESIDENT_ROWS is 4, 8 or 12")
        self.resident_rows = resident_rows

        # registers
        self.enable = False
        self.window_base = 0
        self.chunk_base = 0
        self.chunk_len = SLOTS
        self.span = 0
        self.steps = [0] * 64
        self.seeds = [[0, 0] for _ in range(256)]
        self.sticky = 0

        # ingress
        self.pending = deque()
        self.beat_index = 0
        self.row = None
        self.discarding = False
        self.flushing = False
        self.flush_end_requested = False
        self.hold = None

        # RoPE
        self.rope = {KIND_Q: RopeState(), KIND_K: RopeState()}

        # K/V store
        self.k_slots = [None] * SLOTS
        self.v_slots = [None] * SLOTS
        self.k_bad = [False] * SLOTS
        self.v_bad = [False] * SLOTS
        self.k_count = 0
        self.v_count = 0

        # blocks and the two Q/O sets
        self.blocks = []
        self.block_count = 0
        self.o_sets = [[[0] * COLUMNS for _ in range(resident_rows)] for _ in range(2)]
        self.softmax = [[SoftmaxRow() for _ in range(resident_rows)] for _ in range(2)]

        # results
        self.output = []
        self.converted = []
        self.trace = [] if trace else None
        self.current_op = -1

    # ingress beats

    def push_beat(self, tdata, tuser, tlast):
        self.pending.append((tdata, tuser, int(bool(tlast))))
        self._run()

    def push_row(self, kind, position, head, elements, pass_end=False):
        if len(elements) != COLUMNS:
            raise ValueError("a row has 64 elements")
        tuser = int(bool(pass_end)) << 20 | (position & 0xFFFF) << 4 | (head & 3) << 2 | kind & 3
        for beat in range(16):
            tdata = 0
            for e in range(4):
                tdata |= (elements[4 * beat + e] & 0xFFFF) << 16 * e
            self.pending.append((tdata, tuser, int(beat == 15)))
        self._run()

    # APB

    def write(self, address, data):
        """APB write; returns True where the access ends with PSLVERR."""
        data &= 0xFFFFFFFF
        if address == CTRL:
            return self._write_ctrl(data)
        if address == STATUS:
            self.sticky &= ~(data & STICKY_MASK)
            return False
        if address == WINDOW_BASE:
            if not self.rope_open:
                return True
            self.window_base = data & 0xFFC0
            if self.hold == "window":
                self._retry_window()
            self._run()
            return False
        if address in (CHUNK_BASE, CHUNK_LEN, SPAN):
            if not self.chunk_start_open:
                return True
            if address == CHUNK_BASE:
                self.chunk_base = data & 0xFFFF
            elif address == SPAN:
                self.span = data & 0xFFFF
            elif 1 <= data <= SLOTS:
                self.chunk_len = data
            else:
                return True
            self._run()
            return False
        if STEP_BASE <= address < STEP_BASE + 4 * 64 and address % 4 == 0:
            if not self.rope_open:
                return True
            self.steps[(address - STEP_BASE) // 4] = data & 0x3FFFF
            return False
        if SEED_BASE <= address < SEED_BASE + 4 * 512 and address % 4 == 0:
            if not self.rope_open:
                return True
            word = (address - SEED_BASE) // 4
            self.seeds[word >> 1][word & 1] = data & 0x3FFFF
            return False
        return True

    def read(self, address):
        """APB read; returns (pslverr, data)."""
        if address == CTRL:
            return False, int(self.enable)
        if address == STATUS:
            return False, self.status
        if address == WINDOW_BASE:
            return False, self.window_base
        if address == CHUNK_BASE:
            return False, self.chunk_base
        if address == CHUNK_LEN:
            return False, self.chunk_len
        if address == SPAN:
            return False, self.span
        if STEP_BASE <= address < STEP_BASE + 4 * 64 and address % 4 == 0:
            return False, fmt.q16_signed(self.steps[(address - STEP_BASE) // 4]) & 0xFFFFFFFF
        if SEED_BASE <= address < SEED_BASE + 4 * 512 and address % 4 == 0:
            if not self.rope_open:
                return True, 0
            word = (address - SEED_BASE) // 4
            return False, fmt.q16_signed(self.seeds[word >> 1][word & 1]) & 0xFFFFFFFF
        return True, 0

    @property
    def chunk_start_open(self):
        # a K or V row held at CHUNK_LEN waits for exactly this command
        held_at_limit = (self.hold == "downstream" and self.row is not None
                         and self.row.kind in (KIND_K, KIND_V))
        busy_block = any(not block.done for block in self.blocks)
        return self.idle or (held_at_limit and not busy_block)

    def _write_ctrl(self, data):
        if data & 4 and not self.chunk_start_open:
            return True
        if data & 2:
            self._abort()
        elif data & 1:
            self.enable = True
            if self.flushing:
                if self._at_boundary():
                    self.flushing = False
                else:
                    self.flush_end_requested = True
        else:
            self.enable = False
        if data & 4:
            self.k_count = 0
            self.v_count = 0
            self.k_bad = [False] * SLOTS
            self.v_bad = [False] * SLOTS
        self._run()
        return False

    def _abort(self):
        # A K or V row cut short has still set STATUS.kv_position if its first
        # beat reached the store at a position other than CHUNK_BASE + slot.
        row = self.row
        if row is not None and not row.flushed and row.kind in (KIND_K, KIND_V) and self.hold is None:
            count = self.k_count if row.kind == KIND_K else self.v_count
            if count < self.chunk_len and row.position != self.chunk_base + count:
                self.sticky |= ERR_KV_POSITION
        self.enable = False
        self.blocks = [block for block in self.blocks if block.done]
        self.hold = None
        self.flushing = True
        self.flush_end_requested = False
        if self.row is not None:
            self.row.flushed = True
        for state in self.rope.values():
            state.valid = False

    # status

    def _at_boundary(self):
        return self.beat_index == 0 and not self.discarding

    @property
    def rope_open(self):
        if self.hold == "window":
            return True
        row = self.row
        inside = (self.beat_index > 0 and row is not None and not row.flushed
                  and row.kind != KIND_RESERVED)
        return not inside

    @property
    def idle(self):
        busy_block = any(not block.done for block in self.blocks)
        return self._at_boundary() and self.hold is None and not busy_block

    @property
    def status(self):
        value = self.sticky
        value |= STATUS_IDLE if self.idle else STATUS_BUSY
        if self.hold == "window":
            value |= STATUS_WINDOW_WAIT
        if self.flushing:
            value |= STATUS_FLUSHING
        return value

    # ingress framing

    def _run(self):
        while self._ingress_step():
            pass

    def _ingress_step(self):
        if self.hold is not None and not self._release_hold():
            return False
        if not self.pending:
            return False
        if not (self.enable or self.flushing):
            return False
        tdata, tuser, tlast = self.pending.popleft()

        if self.discarding:
            if tlast:
                self.discarding = False
                self._row_boundary()
            return True

        if self.beat_index == 0:
            self.row = IngressRow(kind=tuser & 3, position=tuser >> 4 & 0xFFFF,
                                  head=tuser >> 2 & 3, pass_end=bool(tuser >> 20 & 1),
                                  flushed=self.flushing)
        row = self.row
        row.beats.append(tdata)
        if tlast != int(self.beat_index == 15) and not row.flushed:
            row.frame_bad = True
            self.sticky |= ERR_FRAME
        self.beat_index += 1
        if self.beat_index == 1 and not row.flushed:
            self._header(row)

        if self.beat_index == 16:
            self.beat_index = 0
            if not row.flushed and row.kind != KIND_RESERVED:
                self._finish_row(row)
            self.row = None
            if not tlast:
                self.discarding = True
            else:
                self._row_boundary()
        return True

    def _row_boundary(self):
        if self.flushing and self.flush_end_requested:
            self.flushing = False
            self.flush_end_requested = False

    def _header(self, row):
        if row.kind == KIND_RESERVED:
            self.sticky |= ERR_FRAME
            return
        if row.kind in (KIND_Q, KIND_K) and not self._rope_rule(row):
            self.hold = "window"
            return
        self._downstream_check(row)

    def _release_hold(self):
        if self.hold == "window":
            return False
        if self._downstream_free(self.row):
            self.hold = None
            return True
        return False

    def _retry_window(self):
        if self._rope_rule(self.row):
            self.hold = None
            self._downstream_check(self.row)

    def _downstream_check(self, row):
        if not self._downstream_free(row):
            self.hold = "downstream"

    def _downstream_free(self, row):
        if row.kind == KIND_K:
            return self.k_count < self.chunk_len
        if row.kind == KIND_V:
            return self.v_count < self.chunk_len
        if self.blocks and not self.blocks[-1].closed:
            return True

        # a new block takes the set of the block two before it
        if len(self.blocks) >= 2 and not self.blocks[-2].done:
            return False
        self.blocks.append(Block(number=self.block_count))
        self.block_count += 1
        return True

    # RoPE

    def _rope_rule(self, row):
        """Apply the rule order to the row's stream; False means WINDOW_WAIT."""
        state = self.rope[row.kind]
        position = row.position
        if state.valid and position == state.position:
            pass
        elif position % 64 == 0:
            index = (position - self.window_base) // 64
            if position < self.window_base or index >= SEED_WINDOWS:
                return False
            state.cos = [self.seeds[index * PAIRS + i][0] for i in range(PAIRS)]
            state.sin = [self.seeds[index * PAIRS + i][1] for i in range(PAIRS)]
            state.valid = True
            state.position = position
        elif state.valid and position == state.position + 1:
            for i in range(PAIRS):
                state.cos[i], state.sin[i] = fmt.rope_step(
                    state.cos[i], state.sin[i], self.steps[2 * i], self.steps[2 * i + 1])
            state.position = position
        else:
            self.sticky |= ERR_ROPE_SEQUENCE
            row.rope_bad = True
        if state.valid:
            row.cos = list(state.cos)
            row.sin = list(state.sin)
        else:
            row.cos = [0] * PAIRS
            row.sin = [0] * PAIRS
        return True

    def _convert(self, row):
        elements = []
        for tdata in row.beats:
            elements.extend(tdata >> 16 * e & 0xFFFF for e in range(4))
        codes = []
        nan = False
        if row.kind == KIND_V:
            for element in elements:
                code, element_nan = fmt.bf16_to_e4m3(element)
                codes.append(code)
                nan |= element_nan
        else:
            for i in range(PAIRS):
                x, y, pair_nan = fmt.rope_rotate(elements[2 * i], elements[2 * i + 1],
                                                 row.cos[i], row.sin[i])
                codes.extend((x, y))
                nan |= pair_nan
        if nan:
            self.sticky |= ERR_NAN
        return codes

    # rows into the store and the Q sets

    def _finish_row(self, row):
        codes = self._convert(row)
        bad = row.frame_bad or row.rope_bad
        self.converted.append(ConvertedRow(row.kind, row.position, row.head, row.pass_end,
                                           bad, codes))
        if row.kind == KIND_Q:
            block = self.blocks[-1]
            block.rows.append(QueryRow(row.position, row.head, bad, codes))
            if len(block.rows) == self.resident_rows or row.pass_end:
                block.closed = True
        else:
            if row.kind == KIND_K:
                slot = self.k_count
                self.k_count += 1
                slots, marks = self.k_slots, self.k_bad
            else:
                slot = self.v_count
                self.v_count += 1
                slots, marks = self.v_slots, self.v_bad
            if row.position != self.chunk_base + slot:
                self.sticky |= ERR_KV_POSITION
                bad = True
            slots[slot] = codes
            if bad:
                marks[slot] = True
        self._sequence()

    # sequencer

    def _visited(self, block):
        last = min(self.chunk_len - 1, block.rows[-1].position - self.chunk_base)
        return last

    def _sequence(self):
        for block in self.blocks:
            if block.done:
                continue
            if not block.closed:
                return
            last = self._visited(block)
            if last >= min(self.k_count, self.v_count):
                return
            self._run_block(block, last)
            block.done = True

    def _masked(self, slot, position):
        # CHUNK_BASE + slot (17 bits) and the sum with SPAN (18 bits) are exact, with no 16-bit wrap
        if slot is None:
            return True
        key = self.chunk_base + slot
        if key > position:
            return True
        return self.span != 0 and key + self.span <= position

    def _run_block(self, block, last):
        number = block.number
        set_index = number % 2
        o_set = self.o_sets[set_index]
        softmax = self.softmax[set_index]
        errors = [row.bad for row in block.rows]
        keys = list(range(last + 1)) if last >= 0 else [None]

        for index, slot in enumerate(keys):
            first = index == 0
            for r, row in enumerate(block.rows):
                masked = self._masked(slot, row.position)
                if masked:
                    score_sum = 0
                else:
                    score_sum = fmt.to_twos(fmt.dot_product(row.codes, self.k_slots[slot]), 43)
                    errors[r] |= self.k_bad[slot] or self.v_bad[slot]
                p, shift = softmax[r].apply(score_sum, masked, first)
                values = self.v_slots[slot] if slot is not None else [0] * COLUMNS
                o_row = o_set[r]
                for column in range(COLUMNS):
                    o_row[column] = fmt.update_o(o_row[column], p, values[column], shift, first)
                if self.trace is not None:
                    self.trace.append(dict(block=number, slot=slot, row=r, set=set_index,
                                           first=first, masked=masked, score_sum=score_sum,
                                           p=p, shift=shift))

        for r, row in enumerate(block.rows):
            state = softmax[r]
            self.output.append(OutputRow(errors[r], row.position, row.head, state.l, state.m,
                                         list(o_set[r]), self.current_op))


# scenario files

def _number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def run_scenario(lines, resident_rows=12, rows=False, converted=False):
    """Run scenario lines and return the expected events as dicts."""
    engine = AttentionEngine(resident_rows)
    events = []
    sent_rows = 0
    sent_converted = 0
    index = -1
    for text in lines:
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        index += 1
        engine.current_op = index
        op = json.loads(text)
        kind = op["op"]
        if kind == "write":
            address = _number(op["addr"])
            error = engine.write(address, _number(op["data"]))
            events.append(dict(type="apb", op=index, write=1, addr=address, pslverr=int(error)))
        elif kind == "read":
            address = _number(op["addr"])
            error, data = engine.read(address)
            events.append(dict(type="apb", op=index, write=0, addr=address, pslverr=int(error),
                               rdata=f"0x{data:08x}"))
        elif kind == "beat":
            engine.push_beat(_number(op["tdata"]), _number(op["tuser"]), _number(op["tlast"]))
        elif kind == "row":
            engine.push_row(_number(op["kind"]), _number(op["position"]),
                            _number(op.get("head", 0)), [_number(x) for x in op["data"]],
                            bool(_number(op.get("pass_end", 0))))
        else:
            raise ValueError(f"unknown op {kind!r}")

        if converted:
            for row in engine.converted[sent_converted:]:
                events.append(dict(type="conv", op=index, kind=row.kind, position=row.position,
                                   head=row.head, pass_end=int(row.pass_end), bad=int(row.bad),
                                   data=row.codes))
            sent_converted = len(engine.converted)
        for number, row in enumerate(engine.output[sent_rows:], sent_rows):
            if rows:
                events.append(dict(type="row", op=index, row=number, error=int(row.error),
                                   position=row.position, head=row.head, l=f"0x{row.l:08x}",
                                   m=row.m, o=[f"0x{x:08x}" for x in row.o]))
                continue
            for beat, (tdata, tuser, tlast) in enumerate(row.beats()):
                events.append(dict(type="beat", op=index, row=number, beat=beat,
                                   tdata=f"0x{tdata:064x}", tuser=f"0x{tuser:021x}",
                                   tlast=tlast))
        sent_rows = len(engine.output)

    events.append(dict(type="end", status=f"0x{engine.status:08x}", k_count=engine.k_count,
                       v_count=engine.v_count))
    return events


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected egress of daejeon_attn for a scenario "
                    "(file formats in the module docstring).")
    parser.add_argument("scenario", help="scenario file, JSON lines ('-' for stdin)")
    parser.add_argument("-o", "--output", default="-", help="expected file ('-' for stdout)")
    parser.add_argument("--resident-rows", type=int, choices=(4, 8, 12), default=12)
    parser.add_argument("--rows", action="store_true", help="one line per output row, not per beat")
    parser.add_argument("--converted", action="store_true", help="add the RoPE's converted rows")
    args = parser.parse_args(argv)

    source = sys.stdin if args.scenario == "-" else open(args.scenario, encoding="ascii")
    with source:
        events = run_scenario(source, args.resident_rows, args.rows, args.converted)
    sink = sys.stdout if args.output == "-" else open(args.output, "w", encoding="ascii")
    with sink:
        for event in events:
            sink.write(json.dumps(event) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
