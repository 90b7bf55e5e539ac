Stub partition bring-up
=======================

The stub had the real port list, three banks and about 5,000 cells (later the real sorter, demapper and clock
mux with a stub layer store).

- PDN: ``[ERROR PDN-0179] Unable to repair all channels`` with ``Remaining channel ... on Metal1 for nets:
  VSS``. Core Metal5 straps at a 120 um pitch sat across the Metal1 rails' via stacks to TopMetal1. Fix: no
  Metal5 straps in the core grid; Metal5 only in the banks' macro grid.
- Resize: ``[ERROR RSZ-0169] Max cap for driver .../u_macro/A_DOUT[9] ... is unreasonably small 0.000pF``.
  The kit's SRAM views give A_DOUT ``max_capacitance : "6.4e-14"`` in pF units. Fix: the flow reads copies
  with 0.064 pF (kit); signoff lists the pins under [[timing.macro_pin]], and the SDCs set
  ``set_max_capacitance 0.3 [current_design]``, the limit of the kit's unit-drive cells.
- Stitching: ``synchronizer stage u_demapper/stage1_magnitude_i[0]... feeds 0 registers``. The first-stage
  pattern ``*stage1*`` took a demapper pipeline register. Fix: only a register named ``stage1`` right after a
  hierarchy separator counts.
- Top placement: ``[ERROR GPL-0305] RePlAce diverged``, overflow stuck at 0.94. The soft blockages over the
  bands and pair channels left the port buffers of the carrier pins no place next to their pins. Fix: no
  blockages; the top's synthesized cells are fenced into the centre column for global placement.
- Top detailed placement: ``[ERROR DPL-0036] Detailed placement failed`` on 562 repair buffers that the fence
  (exclusive, then inclusive) kept out of the column. Fix: the fence is removed right after global placement.
- Early sign-off, partition: ``fail crossings/full: smp_clk to sys_clk: no bound on the paths to
  u_clk_mux.u_clk_or.u_or2/B``. The timer inferred a clock gating check at the OR between the two gated
  clocks, which the clock-pair set_max_delay then removed. ``set_disable_clock_gating_check`` does not exist
  in OpenSTA. Fix: ``set_disable_inferred_clock_gating`` on the OR, with its reason. After that: PASS lock,
  constrained 26/26, exceptions 3/3, sdc 30/30.
- Early sign-off: ``fail driver/shift: smp_clk, sys_clk: driven by sg13g2_buf_8, and the specification has
  sg13g2_buf_4``. The shift entry ``*`` came before the clock pins' entry in signoff/ldm_channel.toml. Fix:
  the clock pins' entry first, and an entry giving driver and load for clk_sel, clk_ack and rst_n.
