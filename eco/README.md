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
| `u_collector.output_valid` | gates `cand_valid` | removed, since nothing reads it any longer |
| `cand_data[127:0]` | loads `best_data` on the output clock gate | unchanged |

The `cand_filled` flops keep their names and their places in the scan chains. Their instance
suffix changes from `$_DFF_P_` to `$_DFF_PN0_` because of the added reset. Removing `output_valid`
takes one flop out of a top chain, while the design review (finding 17) requires every chain to keep
its length. How the layout ECO keeps that chain's length is still open.

## Building the copies

The released sources in rtl/ and tb/ are not changed. Run `make eco-rtl` to copy them to
build/eco/rtl and build/eco/tb and apply registered_candidates.patch and
registered_candidates_tb.patch there. The target fails if any hunk needs an offset or fuzz, and it
runs again only when a patch or a source file changes.

Run `make eco-synth` to synthesize the patched copy with flow/synth.tcl into
build/eco/tau_block.v. A flop that drives an output port directly is named after the port by
synthesis, so register_names.txt names the four valid flops back to `u_collector.cand_filled[k]`.

The sign-off configuration is signoff/tau_block_eco.toml, with designs/tau_block_eco.json. It has
no `[frozen]` table yet, because that comes with the layout ECO.

## Bench runs

The bench patch adds two runs. The bench's cycle reference judges every cycle of both, and each run
also checks the due cycle of the crossings that it targets.

| run | what it checks |
|---|---|
| `+test=candidate_freeze` | Seven freezes around the cycle d in which a crossing's candidates are due. The `enable` port is low in cycle d−1, in d, from d−1 to d+2, from d−4 to d−1, from d to d+3, from d−3 to d, and in d−2. The candidates must leave in d only when the low window starts at d or later, and `cand_valid` must stay low in the four cycles after d. |
| `+test=candidate_reset` | Four one-cycle pulses of `rst_n` with `enable` high, falling 0, 1, 3 and 4 cycles before d. When reset falls in d itself, `cand_valid` must fall at once. With 3 the synchronizer releases the block at the edge of d, and with 4 that edge is the first one after reset. No candidates may leave, and the first crossing measured after the last reset must take 19 cycles. |

Both runs pass on the released RTL as well, since the port behaviour has not changed.
