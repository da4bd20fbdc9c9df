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
source line, or `@CELL` (for example `@u_sram7.u_macro`) to change it only at the pins of that
cell and in the gates that feed that cell alone, such as the `scan_mode` term in front of an SRAM
pin. CHANGE `noreset` takes the asynchronous reset off the one-bit register that drives NET.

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
| `enable_reset.py`, `enable_reset.ys`, `enable_reset.sv` | Runner, miter script and invariant of the enable reset proof |
| `sram_read.py`, `sram_read.ys`, `sram_read.sv` | Runner, miter script and invariant of the SRAM read proof |
| `tile_window.py`, `tile_window.ys`, `tile_window.sv`, `tile_pair.sv` | Runner, script, invariant and tile wrapper of the row window lemma |
| `row_window.sv` | Record of the rows that two tiles took alike, shared by the lemma and the block proofs |
| `stale_row.py`, `stale_row.ys`, `stale_row.sv` | Runner, script and invariant of the stale row proof, and the miter builder |
| `extra_read.py`, `extra_read.ys`, `sram_window.sv` | Runner, script and invariant of the SRAM extra read proof |
| `seed_spacing.py`, `seed_spacing.ys`, `seed_spacing.sv`, `tile_row.sv` | Runner, script, invariant and six-tile wrapper of the seed spacing lemma |
| `fourth_seed.ys`, `fourth_seed.sv` | Miter script and invariant of the fourth seed proof |
| `counterexample.py` | Check that a runner fails with a counterexample, used by `make prove-negative` |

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

# Enable reset mutant proof

`enable_q` registers the `enable` port and drives every clock gate of the pipeline. The mutant
takes its asynchronous reset away (rtl/tau_block.sv, line 73), so `enable_q` follows `enable`
through a reset. It is mutant 15 of `--seed 2` and mutant 100 of `--seed 3`, which the testbench
does not catch.

`enable_reset.py` proves that this mutant and the original drive the same value on every output
port in every cycle from reset, with `scan_enable` and `scan_mode` low in every cycle. That is
the `func` mode of the specification (Scan and clock gating), in which the block runs outside
scan test. With `--scan-mode-free` only `scan_enable` is held low, which also covers the
`capture` mode and a reset that bypasses the synchronizer.

## Why it holds

The two copies can disagree on `enable_q` only while the block is in reset and in the first
cycle after it, when the mutant's `enable_q` can be high. In those cycles every control register is held or has
just left reset. No link is framed, every boundary count is 0, the read side is not aligned and
every stage valid is low, so nothing that loads under a valid or under `aligned` can change.
Two groups of registers do load in the mutant alone:

- the collector's `tag_index` pipeline, whose clock gate is enabled by `enable_q` alone,
- the stage registers of the tiles.

`tag_index` reaches `input_index` only with `tag_valid[8]` set. That bit needs a row and nine
enabled cycles, in which every stage of the pipeline is loaded again from `row_index`. A tile
stage register loads at every edge with `enable_q` high, and the tile outputs depend on at most
10 stages of them, so 10 enabled cycles after the copies agree again the tiles agree too. A
row needs 41 boundaries on every link before the read side aligns, so neither difference is
ever read.

With `scan_enable` high every gate opens, and the stale `tag_index` of a reset with `enable`
high reaches `select_index` and then `cand_data` (see Mutants without a proof). The
specification raises `scan_enable` only in `shift` mode, with `scan_mode` and `rst_n` high, and
leaves scan through a reset with `scan_enable` already low (see Scan in the integration guide).
In `shift` every register is part of a scan chain in the netlist, which the RTL does not model,
so the port values of the RTL in that mode are not those of the block. No sequence of the
specification shows the difference at `cand_data`, `cand_valid` or `bist_read_data`. It can
be seen only on `scan_out`, because the netlist shifts `enable_q` out on its chain. The entry
sequence holds `rst_n` low with `clk` stopped, which clears `enable_q` in the original and
leaves the mutant's value in place, and a capture edge with `rst_n` low loads `enable` into the
mutant's `enable_q`.

## Model

The model is that of the crossing-open proof with these changes:

| Part | In the proof |
|---|---|
| `scan_enable`, `scan_mode` | Held low in both copies (`scan_mode` free with `--scan-mode-free`) |
| `B_DOUT` of each macro | A register of each copy as in the SRAM read proof, compared in every cycle |
| Tile inputs `row_data`, `row_valid`, `row_index`, `cfg_write`, `cfg_address`, `cfg_data`, `reset_n_sync` | Kept and compared in every cycle |
| Tile outputs `seed_data`, `seed_valid` | Shared once the tiles have settled, a free input of each copy before |

The runner reads `tau_tile` on its own before the proof and checks the settling time. A stage
register is one whose clock gate is enabled by the tile's `enable` input and that has no
enable of its own, so it loads at every enabled edge. The runner stops with `FAILS` if any
other register depends on `enable` or on a stage register, or if the stage registers form a
loop. It then counts the longest chain of stage registers behind `seed_data` and `seed_valid`.
The tile has 117 stage registers out of 212, and the chain is 10 long. The other registers,
which hold the configuration and the column number, see only inputs that are compared in every
cycle. The tiles' `scan_out` stays shared, and the runner checks that it depends on no stage.

## Invariant

`enable_reset.sv` counts the cycles with `enable_q` high from the second cycle after each
reset, up to the settling time, and marks the tiles settled when the count reaches it. Its
outputs are compared in both copies:

| Output | Contents |
|---|---|
| `enable_seen` | `enable_q` from the second cycle after reset, 0 before |
| `index_seen` | Each stage of `tag_index` while its `tag_valid` bit is set, 0 otherwise |
| `settled` | The tiles have settled |
| `broken` | The invariant below is violated |

In reset and in the first cycle after it, every count is 0 and so is the cycle count, and no
link is framed in that first cycle. A link writer clears `framed` at a clock edge in reset, so
the invariant leaves it free while the reset holds. Until the tiles settle, the read side is not aligned, no valid of the read side or
the collector is set, `crossing_open` is clear and no link count exceeds the cycle count. The
induction closes at length 1. Every register except `enable_q` and `tag_index` is compared,
and those two are compared through `enable_seen` and `index_seen`.

## Running it

```
tests/proof/enable_reset.py
tests/proof/enable_reset.py --scan-mode-free
tests/proof/enable_reset.py --mutant 'u_collector.final_valid:0:1@tau_collector.sv:164'
```

The first line of the output names the assumption on `scan_enable` and `scan_mode`. The other
options, time limits and verdicts are those of `crossing_open.py`, except that the induction
may run to 12 steps. The default mutant is `enable_q:0:noreset`.

## Results

| Mutant | Assumption | Result | Run time |
|---|---|---|---|
| `enable_q` never reset (seed 2, mutant 15, and seed 3, mutant 100) | `func` mode | PROVEN, induction length 1 | 47 s |
| `enable_q` never reset | `scan_enable` low, `scan_mode` free | PROVEN, induction length 1 | 49 s |
| `final_valid` stuck at 1 where `cand_filled` loads (line 164) | `func` mode | FAILS, `cand_valid` differs in step 6 | 438 s |

The stuck-at mutant serves as the check that the runner finds a difference, see Own check of the
func mode proofs. Both proofs are part of `make prove`, and their times are from runs beside one
other proof on a second core.

# SRAM read mutants

Two mutants add reads on port B of the link SRAMs:

- mutant 7 of `--seed 2` reads `read_request && access` as `access` (rtl/tau_bist_port.sv,
  line 86), so in BIST mode the selected macro is read in every access cycle,
- mutant 20 of `--seed 2` ties `B_MEN` of `u_sram7.u_macro` high (rtl/tau_sram.sv, line 37),
  so that macro is read at every edge of its read clock outside BIST. `B_MEN` now takes
  `read_enable` through the `scan_mode` term of line 56, so `@u_sram7.u_macro` changes
  `read_enable` in that term, which in `func` mode ties the pin high as before.

The data of an extra read is meant to be overwritten by the next real read before any register
uses it. `sram_read.py` models the read ports exactly enough to check this, and it does not
prove either mutant equivalent. `extra_read.py` proves both, using the row window lemma for the
tiles (see SRAM extra read proof).

## Model

The model is that of the crossing-open proof, except for the SRAM macros and the tile inputs:

| Part | In the proof |
|---|---|
| `B_DOUT` of each macro | A register of each copy, loaded at a read with a free word that both copies share |
| Write side and the other macro pins | Exact RTL, every macro pin except the clocks and the two read enables compared in every cycle |
| Tile inputs `row_data`, `row_valid`, `row_index`, `cfg_write`, `cfg_address`, `cfg_data`, `enable_q`, `reset_n_sync` | Kept and compared in every cycle |
| `scan_enable`, `scan_mode` | Free, or held low with `--func` |

The macro model (`RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v` in the PDK) loads `B_DOUT` at
a rising edge of its port B clock when MEN and REN are high and WEN is low. `B_BIST_EN` selects
the clock and the enables. The wrapper ties REN high and WEN low on both sets of pins, clocks
`B_BIST_CLK` from `clk` and `B_CLK` from a gate enabled by `enable_q`, so the register loads
when `bist_mode ? B_BIST_MEN : (enable_q || scan_enable) && B_MEN` is high before the edge. The
guard cycles hold every MEN low while `B_BIST_EN` switches the clock. The runner stops with
`FAILS` if a REN or WEN pin is not tied as expected.

Because the write pins are compared, both copies write the same words to the same addresses.
A read in both copies in the same cycle then uses the same address and returns the same word,
which the shared input gives. A read in one copy only can return any word. The model therefore contains
every behaviour of the two real blocks.

## Invariant

`B_DOUT` and the capture registers of the read channels (`u_read.g_channel[n].u_channel.captured`)
are left out of the comparison. `sram_read.sv` compares them only where they are used:

| Output | Contents |
|---|---|
| `read_seen` | `B_DOUT` of macro n while the capture register of link n loads |
| `captured_seen` | The capture register of link n while `row_data` loads, or while `bist_read_data` loads with `read_source` equal to n |

The load conditions are the clock enables of the capture, `row_data` and `bist_read_data`
registers as the clock gate replacement builds them. Note that a capture register loads in
reset and whenever `scan_enable` is high, as well as after a read.

## Running it

```
tests/proof/sram_read.py --func
tests/proof/sram_read.py --func --mutant 'u_bist.read_request:0:1@tau_bist_port.sv:86'
```

The default mutant is `u_read.read_enable:0:1@u_sram7.u_macro`. The options, time limits and
verdicts are those of `enable_reset.py`. The script is not part of `make prove`, because it
does not prove either mutant.

## Results

| Mutant | Assumption | Result | Run time |
|---|---|---|---|
| `B_MEN` of `u_sram7.u_macro` stuck at 1 (seed 2, mutant 20) | `func` mode | FAILS, `read_seen` differs in step 6 | 490 s |
| `B_MEN` of `u_sram7.u_macro` stuck at 1 | None | FAILS, `read_seen` differs in step 2 | 29 s |
| `read_request` stuck at 1 at line 86 (seed 2, mutant 7) | `func` mode | FAILS, `read_seen` differs in step 8 | 1189 s |
| `read_request` stuck at 1 at line 86 | None | FAILS, `read_seen` differs in step 6 | 866 s |
| `u_bist.read_word[25]` stuck at 1 | None | FAILS, `bist_read_data` differs in step 3 | 97 s |

Both counterexamples in `func` mode end in a second reset. For mutant 20, `rst_n` is low in
step 1 and `enable` is high in step 4, so the read clock of `u_sram7` runs in step 5 and the
mutant alone reads at the edge after it. `rst_n` is low again in step 6. For mutant 7,
`bist_enable` is high from step 4, and in the first access cycle (step 7) no read is requested,
so only the mutant reads macro 5. `rst_n` is low in step 8. In both cases the capture register takes the
extra word in reset, and `row_data` takes the capture in the next reset cycle.

This difference is real. A reset clears only control state (see Reset in the specification),
and the clock gates of the capture and row registers are open in reset, so both registers take
new data there. After the second reset `row_data` holds the extra word, and each tile loads it into its
row input register at every enabled cycle until row 0 arrives. Whether a seed of a valid row
can still depend on that word is a question about the tiles, which the model removes, so the
proof cannot decide and prints `FAILS`. Without the scan assumption, `scan_enable` opens the
read clock and the capture gates in any cycle, and the runs fail sooner. The last row shows a
mutant that the testbench catches, whose wrong bit reaches `bist_read_data` at the port once
`scan_enable` opens the data gate. The `func` run of mutant 7 comes close to the 1500 s limit
on a loaded machine, and a run over it also prints `FAILS`.

# Row window lemma

A tile takes the row bus into its row input register at every load, a rising edge of `clk`
with `enable` or `scan_enable` high. The window register adds the row before, except when the
incoming row is row 0, and the sum stage adds the row after, except when the row in the window
is row 2. Every later stage loads from the stage before it alone. The seeds of a row therefore
depend on that row and its neighbours in the same crossing, and never on a row that arrived
before the crossing's row 0.

`tile_window.py` proves this for two tiles that power up alike and share every input except
`row_data`, `row_valid` and `row_index`. The lemma reads:

> Both tiles send the same `seed_data` and `seed_valid` in every cycle in which they took the
> same row 9 loads before, the same row 10 loads before unless that row is row 0, and the same
> row 8 loads before unless it is row 2.

Same row means the same `row_data`, `row_valid` and `row_index`. The stale row and SRAM extra
read proofs prove the lemma again before they use it.

## Proof

The proof has a structural part and an induction. The runner first reads `tau_tile` on its own
and sorts its 212 flops:

| Flops | Count | Rule checked |
|---|---|---|
| Held (configuration registers and column) | 95 | Load only from the shared inputs and held flops |
| Front stages (`tau_tile_row_input`, `tau_tile_window_sums`) | 54 | Grouped by name as in the table below |
| Later stages | 63 | Load at every load from the flops of exactly one stage |

The seed ports must come from one stage. The check finds 6 stages after the sum stage, so the
seeds of a row leave 9 loads after the row input register took it. The runner stops with
`FAILS` if a rule is broken, or if a stage gate is opened by anything other than `enable` and
`scan_enable`.

`row_window.sv` records at each load whether both tiles took the same row, and the index of
the first tile's row, for the last 10 loads. `tile_window.sv` compares the front stages of both
tiles wherever their rows match. Load k is the k-th most recent load.

| Stage | Compared when |
|---|---|
| Held flops | In every cycle |
| Row input register | Load 1 matches |
| `current_slice`, `window_index`, `window_valid` | Load 2 matches |
| `previous_middle`, `upper_core`, `upper_outer` | Load 2 matches, and load 3 unless load 2 is row 0 |
| Sum register | Load 3 matches, load 4 unless load 3 is row 0, and load 2 unless it is row 2 |

The recorded index of each matching row must also equal the index that the first tile holds
for it in the three front stages. Both tiles start in the same state with no row marked, and a
free `forget` input clears the marks in any cycle. The induction closes at length 1.

The later stages need no induction. Each loads a function of the stage before and of the held
flops, and the record shifts at the same loads, so a sum register that matches gives a seed
register that matches 6 loads later.

Note that the record must start empty. A row marked before the start carries an index that the
tiles never saw, which can waive a neighbour that differs.

## Running it

```
tests/proof/tile_window.py
tests/proof/tile_window.py --mutant 'u_row_input.window_index:1:0@tau_tile_row_input.sv:117'
```

`--mutant` changes both tiles alike and takes the net names of `tau_tile`. The time limits and
verdicts are those of `crossing_open.py`.

## Results

| Mutant | Result | Run time |
|---|---|---|
| None | PROVEN, induction length 1 | 19 s |
| `window_index[1]` stuck at 0 in the row 2 clip (line 117) | FAILS, the invariant breaks in step 5 | 131 s |

The mutant no longer clips the row after row 2, so the sum of a row 2 takes in the row 0 of
the next crossing, which the lemma lets differ.

# Stale row mutant proof

The read side sets `read_valid` one cycle after each alignment and clears it with `aligned`.
The mutant reads `u_read.read_valid` as 1 everywhere (rtl/tau_read_align.sv, line 52). It is
control mutant 98 of `--seed 2`, which the testbench does not catch.

`stale_row.py` proves that this mutant and the original drive the same value on every output
port in every cycle from reset, with `scan_enable` and `scan_mode` low in every cycle (`func`
mode, as in the enable reset proof).

## Why it holds

In the mutant the capture registers load at every enabled cycle, and `capture_valid` rises one
cycle early after each alignment. One stale row therefore runs one stage ahead of row 0 through
the row register, the tiles and the collector. It holds the last word that the macros returned
before the alignment and the index that the row counter had then.

- In the tiles, row 0 drops the row before it, so by the row window lemma the seeds of every
  crossing are unchanged.
- In the collector, the stale row reaches the select stage while the crossing is closed, so it
  cannot raise `final_valid`.
- Its merge into the best four is dropped by the restart of row 0 one cycle later. If it has
  index 0, it opens the crossing one cycle early, while row 0 itself is at the select stage.

## Model

The model is that of the crossing-open proof with these changes:

| Part | In the proof |
|---|---|
| `scan_enable`, `scan_mode` | Held low in both copies |
| `row_data` | Kept, compared where it holds a row of the original |
| Tile outputs `seed_data`, `seed_valid` | Shared where `row_window.sv` finds the lemma's condition, a free input of each copy otherwise |
| Miter | Built by the runner, so that the record can read the tile inputs of both copies |

`B_DOUT` stays a free input that both copies share, because the mutant changes no macro pin.
The lemma also needs the same `enable_q`, `reset_n_sync`, `cfg_write`, `cfg_address` and
`cfg_data` in both copies. These registers are compared in every cycle, so whenever the model
shares the tile outputs they have matched in every cycle before, and the two real tiles send
the same seeds. Every pair of real blocks is therefore a behaviour of the model.

## Invariant

The runner lists 15 row stages as the row order invariant does, from the read address to the
select stage. `stale_row.sv` counts the enabled cycles since the alignment (`position`, 0 to
16) and requires:

- in the original, stage s holds a row exactly while aligned with `position` above s, the
  first row is row 0, the rows follow in the order 0, 1, 2 and the row counter leads the read
  stage,
- in the mutant, stage s holds a row also at `position` s, which is the stale row,
- wherever the original holds a row, the mutant holds the same index and the same capture,
  row, input, compare and select registers,
- `crossing_open` is set in the original exactly at `position` 16 and in the mutant the same,
  except at `position` 15, and the best four match at `position` 16,
- every row of the original in a tag stage or the input stage is marked in the record with its
  own index.

These registers (1230 bits) are compared only as listed, and the other 710 bits in every cycle.
The induction closes at length 2.

## Running it

```
tests/proof/stale_row.py
tests/proof/stale_row.py --mutant 'u_collector.final_valid:0:1@tau_collector.sv:164'
```

The run proves the row window lemma first and names both assumptions. The options, time limits
and verdicts are those of `crossing_open.py`. The times below include the lemma.

## Results

| Mutant | Assumption | Result | Run time |
|---|---|---|---|
| `u_read.read_valid` stuck at 1 (seed 2, mutant 98) | `func` mode | PROVEN, induction length 2 | 70 s |
| `final_valid` stuck at 1 where `cand_filled` loads (line 164) | `func` mode | FAILS, `cand_valid` differs in step 6 | 138 s |

# SRAM extra read proof

`extra_read.py` proves the two SRAM read mutants equivalent at every output port in every cycle
from reset, in `func` mode. It uses the read port model of the SRAM read proof and the tile
model and invariant of the stale row proof, with no stale row (`STALE` 0).

## Why it holds

The extra word reaches a capture register and, through a reset, `row_data`. Neither register is
used by a row of either copy until a real read has loaded it again. The tiles take the extra
word only in cycles without a row, and every row of a crossing starts with row 0, so by the row
window lemma no seed that the collector takes depends on it. The BIST read data takes only a
capture that follows a BIST read of the same link, and both copies make that read alike.

## Invariant

`B_DOUT` of each macro, the capture registers and `row_data` are compared only where a row or
the BIST read data will use them. `sram_window.sv` requires:

| Compared | When |
|---|---|
| `B_DOUT` of every macro | `read_valid` is set, after a functional read of all 8 macros |
| `B_DOUT` of macro n | `read_pending` is set with `pending_source` n |
| Capture register of every link | `capture_valid` is set |
| Capture register of link n | `read_captured` is set with `read_source` n |

It also requires the read side to be unaligned while `mode_delayed` is set, so that no
functional read falls in the guard cycle after a BIST exit. The rows, the collector and the
tile record are checked by `stale_row.sv` as in the stale row proof. The induction closes at
length 2.

## Running it

```
tests/proof/extra_read.py
tests/proof/extra_read.py --mutant 'u_bist.read_request:0:1@tau_bist_port.sv:86'
```

The default mutant is `u_read.read_enable:0:1@u_sram7.u_macro`. The run proves the row window
lemma first. The options, time limits and verdicts are those of `crossing_open.py`.

## Results

| Mutant | Assumption | Result | Run time |
|---|---|---|---|
| `B_MEN` of `u_sram7.u_macro` stuck at 1 (seed 2, mutant 20) | `func` mode | PROVEN, induction length 2 | 87 s |
| `read_request` stuck at 1 at line 86 (seed 2, mutant 7) | `func` mode | PROVEN, induction length 2 | 91 s |
| `final_valid` stuck at 1 where `cand_filled` loads (line 164) | `func` mode | FAILS, `cand_valid` differs in step 6 | 187 s |

# Fourth seed mutant proof

The merge places the new seeds of a row and the best four of the crossing by rank. The mutant
reads bit 15 of `u_collector.u_merge.new_over_old` as 0 in `!new_over_old[i][k-i]`, where
`old_select` uses it (rtl/tau_collector_merge.sv, line 60). It is mutant 3 of `--seed 3`,
which the testbench does not catch. The bit compares the oldest best seed with the fourth new
seed of the row, and it can be set only while that seed is valid.

`seed_spacing.py` proves that this mutant and the original drive the same value on every
output port in every cycle from reset, in `func` mode, using the seed spacing lemma.

## Why it holds

A seed must be a local maximum of the middle layer. For neighbouring columns c and c + 1 of one
row, tile c requires Et(c) >= Et(c + 1) and tile c + 1 requires Et(c + 1) > Et(c), so no two
neighbouring tiles send a seed for the same row. A row of six columns gives at most three
seeds, the sort of six never fills slot 3 and every merge sees `new_valid[3]` low.

## Lemma

The runner first reads six tiles on one row bus, connected as in the block (`tile_row.sv`), and
proves that no two neighbouring tiles raise `seed_valid` in the same cycle, in every cycle from
a reset. This holds for every input sequence, scan included. `seed_spacing.sv` requires:

- the same valid bits in every tile and stage,
- the same row in every row input register while it is valid, and each tile's own column,
- matching overlapping columns in the window registers while the window is valid,
- no two neighbouring local maxima in any valid stage from the sum stage to the seed register.

The induction closes at length 1.

## Model

The model is that of the crossing-open proof, with `scan_enable` and `scan_mode` held low and
with every register compared. The free `seed_valid` input is read through x & ~(x << 1). The
map leaves every word without two neighbouring ones unchanged and gives no other word, so the
model allows exactly what the lemma allows. `fourth_seed.sv` requires no two neighbouring seeds
at the input stage, no fourth selected seed at the compare stage and no fourth sorted seed at
the select stage, each while its stage is valid. The induction closes at length 1.

The `func` mode is needed because `scan_enable` opens the merge clock without a row, and the
sorted words then hold their power-up values.

## Running it

```
tests/proof/seed_spacing.py
tests/proof/seed_spacing.py --mutant 'u_collector.u_merge.new_over_old:15:1@tau_collector_merge.sv:60'
```

The default mutant is `u_collector.u_merge.new_over_old:15:0@tau_collector_merge.sv:60`. The
options, time limits and verdicts are those of `crossing_open.py`. The times below include the
lemma.

## Results

| Mutant | Assumption | Result | Run time |
|---|---|---|---|
| `new_over_old[15]` stuck at 0 at line 60 (seed 3, mutant 3) | `func` mode | PROVEN, induction length 1 | 70 s |
| `new_over_old[15]` stuck at 1 at line 60 | `func` mode | FAILS, induction not closed within 6 steps | 418 s |
| `final_valid` stuck at 1 where `cand_filled` loads (line 164) | `func` mode | FAILS, `cand_valid` differs in step 6 | 260 s |

The stuck-at-1 mutant drops the oldest best seed from slot 3 when three new seeds rank above
it, which a row can give. Its first difference needs an aligned crossing, far deeper than the
base case reaches, so the run ends undecided. Without the seed spacing the stuck-at-0 mutant
does not close within 6 steps either.

# Own check of the func mode proofs

The candidate port is registered. The four `cand_filled` registers run on the free clock with
the synchronized reset and drive `cand_valid` directly. Each takes its bit of `best_valid` at an
edge where `final_valid`, `keep` and the `enable` port are high, and 0 at every other edge. A
valid is therefore high only in a cycle with `output_valid` and `enable_q` set, as in release
1.0, where `output_valid` gated the port. It no longer does, and is kept as a register that only
the scan chain and the simulation check read.

Every runner must be seen to fail on a mutant that is not equivalent. The runners of the `func`
mode proofs (`enable_reset.py`, `stale_row.py`, `extra_read.py` and `seed_spacing.py`) use
`u_collector.final_valid:0:1@tau_collector.sv:164` for this. The mutant reads `final_valid` as 1
only where `cand_filled` loads (rtl/tau_collector.sv, line 164). The `final_valid` register,
`output_valid`, the output clock gate of `cand_data` and the checkers keep the original value,
so the only difference lies on the path to `cand_valid`.

`best_valid` is not reset, and the mutant loads it into `cand_filled` at the first edge with
`keep` and `enable` high. Each of the four counterexamples holds `rst_n` low in step 1 and
raises `enable` in steps 4 and 5, and in step 6 bit 1 of `cand_valid` is set in the mutant alone.

A mutant of `output_valid` reaches no port now. The runners stop before the proof with
`nothing reads u_collector.output_valid[0]`, which prints `FAILS` without a counterexample, so it
can no longer serve as the check.

## Running it

```
make prove-negative
```

The target runs the four runners one after another with this mutant, each through
`counterexample.py`. That script echoes the runner's progress and passes only when the runner
exits 1 with `FAILS` after a difference in the base case. A proof, a time-out, an induction that
does not close or a crash makes the target fail. The logs are kept under build/proof_negative/.
The target is not part of CI.

A full run took 17 min. The run times in the result tables of the four proofs are from that
run, made beside other runs on a 15-core machine. When the four ran at once on the same
machine, they took 132 s to 362 s.

# Mutants without a proof

| Mutant | Reason |
|---|---|
| `enable_q` never reset (seed 2, mutant 15, and seed 3, mutant 100) | Proven in `func` mode only, see Enable reset mutant proof |

The stale row mutant (seed 2, mutant 98) and the two SRAM read mutants (seed 2, mutants 7 and
20) are proven in `func` mode as well, see Stale row mutant proof and SRAM extra read proof.
Their proofs rest on the row window lemma.

Without its reset, `enable_q` follows `enable` through reset, and the collector's tag clock
shifts `tag_index` where the original holds it. With `scan_enable` high after the reset the
stale index reaches `select_index`, changes the merge restart and reaches `cand_data` at the
port while `cand_valid` is 0. A 12-step bounded check finds this in step 9. With `scan_enable`
held low the mutant is proven equivalent.
