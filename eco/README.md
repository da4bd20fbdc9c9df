# Registered candidate port

In the released RTL the collector gates `cand_valid[3:0]` after its registers with `output_valid`
and `enable_q`, so the block's Liberty views cannot hold those outputs in one table. This ECO moves
the gating in front of the four `cand_filled` registers, which then drive `cand_valid` directly.
`cand_data[127:0]` already leaves from registers. Both buses now reach their ports through wires
and, after placement, buffers only.

The port behaviour is unchanged cycle for cycle, and the latency stays 19 cycles. The valid
registers load the value that the released logic gives in the following cycle. That value needs
the next cycle's `enable_q`, which is the block's `enable` port, so the collector receives the port
as `next_enable`. At an edge where the next `output_valid` is 1, the output clock gate is open, so
the data registers load `best_data` and the released `cand_filled` loads `best_valid` at that edge.
This gives:

    cand_filled <= best_valid & {4{final_valid && keep && next_enable}}

Here `keep` is `enable_q && !discard`, as before.

Once the ECO is released, the Liberty views can time `cand_valid[3:0]` like the other outputs, and
the exception for them in doc/integration.rst (Hand-off views) no longer applies.

## Registers

| register | released RTL | ECO |
|---|---|---|
| `u_collector.cand_filled[3:0]` | loads `best_valid` on the output clock gate, no reset | loads the expression above on the free clock, reset to 0 by `reset_n_sync` like `enable_q`, drives `cand_valid` |
| `u_collector.output_valid` | gates `cand_valid` | kept in place with `(* keep *)`: it no longer gates the port, but marks the cycle in which candidates leave, holds its place in the scan chain and is read by the collector's simulation check that `cand_valid` is high only where release 1.0 drove it |
| `cand_data[127:0]` | loads `best_data` on the output clock gate | unchanged |

The `cand_filled` flops keep their names and their places in the scan chains. Their instance
suffix changes from `$_DFF_P_` to `$_DFF_PN0_` because of the added reset. Since `output_valid`
stays, the patched netlist has the same 2,119 registers as the released one, and no chain changes
length (design review, finding 17).

## Building the copies

The released sources in rtl/ and tb/ are not changed. Run `make eco-rtl` to copy them to
build/eco/rtl and build/eco/tb and apply registered_candidates.patch and
registered_candidates_tb.patch there. The target fails if any hunk needs an offset or fuzz, and it
runs again only when a patch or a source file changes.

Run `make eco-synth` to synthesize the patched copy with flow/synth.tcl into
build/eco/tau_block.v. A flop that drives an output port directly is named after the port by
synthesis, so register_names.txt names the four valid flops back to `u_collector.cand_filled[k]`.

The sign-off configuration is signoff/tau_block_eco.toml, with designs/tau_block_eco.json. Its
`[frozen]` table starts from the released top's final database.

## The layout ECO

Run `make candidate-final` to build the ECO's top under build/tau_block_eco from the released top's
final database (build/tau_block/final.odb) in two stages, patch and eco, and finish it with the
top's final stage (fill, GDS). The stages

1. checks that the resynthesized netlist and the layout have the same registers, but for the four
   renamed `cand_filled` flops, and renames those;
2. removes the four and3 gates after the registers and moves the port buffers onto the registers'
   outputs, so that each register drives its port through the two buffers it had;
3. removes the tie cells on the registers' reset pins and hangs the pins on a new buffer of the reset
   tree;
4. moves the registers' clock pins from the output clock gate's leaves to two new buffers in series
   on the free clock, since the free nets with room near them arrive 0.5 ns or more before the
   mean;
5. adds the branch of the `enable` port, six buf_8 repeaters about 515 um apart up the channel
   west of `u_tile0` and east along the middle of the spine, and an and2_2 beside
   `u_collector.output_valid` that takes that register's D input (`final_valid && keep`) and the
   branch, with a buf_4 halfway along its 630 um to the registers;
6. puts an and2 in front of each register for its `best_valid` bit;
7. legalizes the new cells with every other cell locked, routes the touched nets and runs the
   antenna rounds (flow/tau_block/candidate_patch.tcl, the patch stage), and then, in a session of
   its own, the extraction and repair passes of the top's ECO stage
   (flow/tau_block/candidate_eco.tcl, the eco stage).

The patch is written on nets that the layout already has, and is not a copy of the synthesized cone,
which rebuilds about 80 gates of the discard term in front of the registers. Sign-off's equivalence
check compares the patched layout with the resynthesized netlist register by register.

`make signoff` ends with the ECO: `make eco-rtl candidate-final`, sign-off of signoff/tau_block_eco.toml,
`make candidate-views` (the top's hand-off views from the ECO's layout, in build/views_eco) and
`make candidate-checks` (flat timing, clock insertion, current density, the view check with every
candidate output held by one table, and the scan shift with the released chain lengths).

## Bench runs

The bench patch adds two runs. The bench's cycle reference judges every cycle of both, and each run
also checks the due cycle of the crossings that it targets.

| run | what it checks |
|---|---|
| `+test=candidate_freeze` | Seven freezes around the cycle d in which a crossing's candidates are due. The `enable` port is low in cycle d−1, in d, from d−1 to d+2, from d−4 to d−1, from d to d+3, from d−3 to d, and in d−2. The candidates must leave in d only when the low window starts at d or later, and `cand_valid` must stay low in the four cycles after d. |
| `+test=candidate_reset` | Four one-cycle pulses of `rst_n` with `enable` high, falling 0, 1, 3 and 4 cycles before d. When reset falls in d itself, `cand_valid` must fall at once. With 3 the synchronizer releases the block at the edge of d, and with 4 that edge is the first one after reset. No candidates may leave, and the first crossing measured after the last reset must take 19 cycles. |

Both runs pass on the released RTL as well, since the port behaviour has not changed.
