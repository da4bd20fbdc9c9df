# Crossing-open mutant proof

The collector closes a crossing at every clear (`enable_q` low or `discard` high) and opens it
again when a row 0 passes its select stage. `final_valid` is set for a row 2 only while the
crossing is open. The mutant inverts the `u_collector.crossing_open` flop as every reader sees
it (rtl/tau_collector.sv, line 51 as Yosys reads it). It is mutant 16 of
`signoff run signoff/tau_block.toml --only mutants --seed 2`, which the testbench does not catch
and the sign-off's own proof leaves undecided.

The script proves that this mutant and the original block drive the same value on every output
port of `tau_block` in every cycle, for every input sequence that starts with `rst_n` low.
Both copies are assumed to power up in the same state, with any values in the registers that
reset does not clear.

## Why it holds

Rows reach the select stage only as an unbroken run 0, 1, 2, 0, 1, 2 that starts at row 0. The
read side restarts its row count at every alignment, and every clear of the collector also
clears `aligned` (see Alignment and Freeze and resume in the specification), so no row 1 or
row 2 can arrive without its row 0. In the mutant the flop reads 0 after a row 0 and 1 after the
row 1 that follows it, so it reads 1 at every row 2, as the original does.

## Running it

Run the script from any directory. It needs `yosys` with `read_slang` built in and Python 3.

```
tests/proof/crossing_open.py
tests/proof/crossing_open.py --work /tmp/crossing_open     # keep the models and logs
tests/proof/crossing_open.py --mutant u_collector.u_merge.best_data:65:0
```

The last line is `PROVEN` (exit 0) or `FAILS` (exit 1). A counterexample, an induction that
does not close within 6 steps, a SAT call over 300 s, a run over 1500 s, a missing tool or a
crash all print `FAILS`. `--mutant NET:BIT:CHANGE` applies another mutant instead, where
CHANGE is `invert`, `0` or `1` and NET is a net name of the flattened block. Add `@FILE:LINE`
(for example `@tau_link_writer.sv:44`) to change the bit only for the cells read from that
source line. CHANGE `noreset` takes the asynchronous reset off the one-bit register that
drives NET.

A run takes about 110 s on one core. It is not part of CI.

| File | Contents |
|---|---|
| `block_miter.py` | Block model, clock gate replacement, mutants and verdict, shared by the runners |
| `crossing_open.py` | Runner for the crossing-open proof |
| `block_model.ys` | Yosys script that cuts out the tiles and the SRAMs |
| `crossing_open.ys` | Yosys script for the miter and the induction |
| `row_order.sv` | Row order invariant |
| `cell_boxes.v` | Boxes for the clock gate cell and the SRAM macro |
| `link_framing.py`, `link_framing.ys`, `link_framing.sv` | Runner, miter script and invariant of the link writer proof |

## Model

The RTL files of `designs/tau_block.json` are read with `read_slang`, which defines `SYNTHESIS`
and so leaves out the simulation checks. Everything that the mutant can change stays exact: the
mutant reaches only `final_valid`, `output_valid`, `cand_filled`, `cand_data` and the candidate
ports.

| Part | In the proof |
|---|---|
| Reset synchronizer, `enable_q`, ingress, link writers, configuration decoder, BIST port, read side, collector | Exact RTL |
| Link SRAM macros | Removed, each `B_DOUT` is a free input |
| Tiles | Removed, `seed_data`, `seed_valid` and `scan_out[15:4]` are free inputs |
| Clock gates (`sg13g2_slgcp_1`) | Replaced by an enable of GATE or SCE on each flop they clock |
| `scan_enable`, `scan_mode` and every other input port | Free |

The free inputs are shared by both copies and can take any value in any cycle. Nothing that
the SRAMs or the tiles read depends on the collector, so in the real block both copies would
see the same values there. Allowing every other value as well can only make a true equivalence
fail to prove, never let a false one pass.

The clock gate replacement is exact. The gate latches GATE or SCE while `clk` is low, so a flop
on its output loads at a rising edge exactly when that term was high before the edge. The
runner stops with `FAILS` if a flop is left on another clock, if a gated clock reaches anything
other than a flop, or if a latch or memory remains.

## Proof

The miter holds the original and the mutant side by side. The property has three parts, which
are proven together by k-induction (`sat -tempinduct`):

- every output port is equal in both copies,
- every register except `crossing_open` is equal in both copies (1658 of the 1659 flop bits),
- the row order invariant of `row_order.sv` holds.

The row order invariant lists the 15 stages that carry a row index, from the read address
through the capture and row registers, the nine tag stages and the input and compare stages to
the select stage. Wherever a stage holds a valid row 1 or row 2, the next stage holds the valid
row before it. While aligned, the row counter is never 3 and leads the read stage by one row.

The base case starts with `rst_n` low in step 1 and every compared register equal in both
copies, with any values. A first `sat` call checks that such initial states exist. The
induction closes at length 3.

## Results

| Mutant | Result | Run time |
|---|---|---|
| `u_collector.crossing_open` inverted (mutant 16) | PROVEN, induction length 3 | 109 s |
| `u_collector.crossing_open` stuck at 1 | PROVEN, induction length 3 | 112 s |
| `u_collector.u_merge.best_data[65]` stuck at 0 (mutant 4) | FAILS, `cand_data` differs in step 2 | 9 s |
| `u_collector.crossing_open` stuck at 0 | FAILS, induction not closed within 6 steps | 500 s |

Mutant 4 of the same draw is caught by the `test=extremes` run of the testbench. Its
counterexample raises `scan_enable` in the reset cycle, which opens the output clock gate, so
`cand_data` takes `best_data` at the first edge and bit 65 differs at the port in step 2. The
stuck-at-0 mutant never sends a candidate, but its first difference needs an aligned crossing,
which lies far deeper than the base case reaches, so the run ends undecided and prints `FAILS`.

The proof covers the RTL only. The tiles, the SRAM contents and the netlists are not part of it.

# Link writer unframe mutant proof

The link writer raises `unframe` when a frame start arrives off a frame boundary while the link
is framed. The mutant drops `framed` from that term in link 6 (rtl/tau_link_writer.sv, line 44,
`write_allowed && framed` read as `write_allowed`), so it also raises `unframe` while the link
is unframed. It is mutant 97 of `signoff run signoff/tau_block.toml --only mutants --seed 3`,
which the testbench does not catch.

`link_framing.py` proves that this mutant and the original drive the same value on every output
port in every cycle from reset, under the same assumptions and with the same model as the
crossing-open proof. No part is abstracted beyond that model. The mutant changes no register
directly, so every one of the 1659 flop bits is compared.

## Why it holds

The extra `unframe` reaches the link's own `framed` and `count` registers and the read side.
While the link is unframed, `framed` stays low and `count` is cleared in both copies, so those
are unchanged. The read side uses `unframe` only in `align`, `keep` and `discard`, and each of
them needs either `aligned` or a full count on every link. Neither can hold while a link is
unframed.

## Invariant

`link_framing.sv` holds one invariant for every link: an unframed link has a zero count and
the read side is not aligned. A link loses `framed` without `unframe` only when
`write_allowed` is low. In the guard cycle after a BIST exit that happens with `bist_active`
already low, but the cycle before it had `bist_active` high, which cleared every count and
`aligned`. The induction closes at length 2 because it sees that cycle.

## Running it

```
tests/proof/link_framing.py
tests/proof/link_framing.py --mutant 'g_link[2].u_writer.framed:0:0@tau_link_writer.sv:44'
```

The options, time limits and verdicts are those of `crossing_open.py`. The default mutant is
`g_link[6].u_writer.framed:0:1@tau_link_writer.sv:44`. A run takes 40 s to 80 s on one core,
depending on the load of the machine.

## Results

| Mutant | Result | Run time |
|---|---|---|
| Link 6 `framed` stuck at 1 in `unframe` (seed 3, mutant 97) | PROVEN, induction length 2 | 42 s |
| Link 2 `framed` stuck at 0 in `unframe` (seed 2, mutant 90) | FAILS, `g_link[2].u_writer.framed` differs in step 5 | 201 s |

Mutant 90 reads `write_allowed && framed` as 0 in link 2, which is how the draw describes it,
and is caught by the `test=links` run of the testbench. The mutant never unframes link 2, so a
frame start off the boundary leaves the link framed where the original drops it.

# Mutants without a proof

| Mutant | Reason |
|---|---|
| `u_read.read_valid` stuck at 1 (seed 2, mutant 98) | The tiles see a different row |
| `enable_q` never reset (seed 2, mutant 15, and seed 3, mutant 100) | Not equivalent at `cand_data` |

With `read_valid` stuck at 1, one extra row reaches the tiles before row 0 after each
alignment, with its own `row_valid`, `row_index` and `row_data`. The tiles' outputs can then
no longer be shared by both copies. A sound model needs the tiles in the miter, or a proven
bound on how far one row reaches into the seeds of the next, and neither is part of these
scripts.

Without its reset, `enable_q` follows `enable` through reset, and the collector's tag clock
shifts `tag_index` where the original holds it. With `scan_enable` high after the reset the
stale index reaches `select_index`, changes the merge restart and reaches `cand_data` at the
port while `cand_valid` is 0. A 12-step bounded check finds this in step 9. It needs
`scan_enable` high in functional mode, which the proofs leave free.
