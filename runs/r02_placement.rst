..
   --------------------------------------------------------------------------
   r02_placement.rst : placement of the full design at NUM_CELLS 112
   --------------------------------------------------------------------------

===========================================
Run 5: Placement at 1.0 ns on the L Outline
===========================================

The RTL at commit 9ca55d7 (``NUM_CELLS`` = 112, after the timing rework of the
quantizer, scatter, drain and sequencer) was synthesized with the project's
script and placed by the layout flow through ``make flow-place`` into a build
folder of its own, with 4 threads. The floorplan sized the L from the netlist
at 52% utilization, the scan flops were swapped in after the floorplan and the
16 chains stitched after global placement. Timing is at SS with the functional
constraints, 5% OCV, the 30 ps setup uncertainty and ideal clocks.

.. table:: Placed design

   =================================== =======================
   Figure                              Value
   =================================== =======================
   Synthesized cells                   49,978 (11,676 flops)
   Placed cells (with taps and repair) 54,730
   Cell area                           7,984.6 um2
   L area                              39,235.8 um2
   Utilization over the L, placed      52.95 %
   SLVT share of cells                 1.9 %
   Worst setup slack                   +14.5 ps
   Total negative setup slack          0
   Worst hold slack (ideal clocks)     -5.6 ps
   Gcell edges over capacity           4, by one track each
   Run time                            1 min 56 s
   =================================== =======================

The worst path runs from the drain's cell lookup register through the
prefix-sum adder chain to ``u_prefix.total[10]``, with 87 ps of its delay in
five full-adder carry stages. The next units are the migration unit
(+29.4 ps) and both quantizer lanes (+41.7 and +42.4 ps). The synthesis
estimate of the same RTL was -99.7 ps, with the migration unit's ``eg_ready``
path worst; placement repair sized it to +29.4 ps.

The placement target of the plan, within 5% of the period (-50 ps or better),
is met with 64.5 ps to spare. An earlier layout, synthesized from the working
tree before commits ed4c169 to 8582bd8 (drain lookup, step clear and quantizer
stage-3 rebase), placed at -66.9 ps with quantizer lane 0 worst. Hold is left
to the repair after the clock tree.
