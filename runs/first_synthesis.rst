First synthesis
===============

Both levels were synthesized at full size with ``make synth`` (Yosys,
read_slang, flat, ABC's speed script at 7.0 ns, slow library). The partition is
a black box at the top.

=================  =========  ==================  ======  ===================
level              planned    cells w/o buffers   flops   flop limit (chains)
=================  =========  ==================  ======  ===================
khojak_lane_pair   14,000     16,102              3,344   4,000
khojak_phy         15,000     15,281              3,977   4,000
=================  =========  ==================  ======  ===================

The partition is 15% over its plan. Its flops are mostly the receive FIFO's
SRAM data register and eight queue stages (9 x 64 per lane), which the
release timing of the deskew needs, and the aligner's two-word window. The
planned size in the specification was moved to the synthesized one rather
than cutting function. The locked size limit is 28,000 cells, so the size check
has room.

The top lies near its plan, so ``BOUNDARIES_PER_CYCLE`` stays at 2. A value of
1 would shrink the packer and take the top further from 15,000 cells. The
top's flops are 13 below the 3,990 that eight chains of 500 leave after the
unscanned ring and synchronizer flops. The plan's 3,400 missed the
destriper's 470-flop look-ahead register and about 590 control flops.

Not checked here: equivalence, gate-level simulation and the size check of
``signoff``, which need the final netlist.
