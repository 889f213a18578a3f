..
   --------------------------------------------------------------------------
   r01_num_cells.rst : first synthesis and the choice of NUM_CELLS
   --------------------------------------------------------------------------

======================================
Run 1 to 4: First Synthesis Cell Count
======================================

The specification sets ``NUM_CELLS`` once, after the first synthesis, to the
value in 96 to 160 whose cell count lies nearest 48,000. The full RTL at commit
2ccb97b was synthesized at the slow corner with the project's synthesis script
(``tools/synth.tcl``, RVT and LVT, registers kept, 4 threads) for each multiple
of 16 from 96 to 144. Cell counts are mapped standard cells without the nine
macros, from ``build/synth_nN/gadulka_cse.synth.counts.txt``.

.. table:: Cell counts by NUM_CELLS

   ============= ======== ======== ============ ============== ==============
   ``NUM_CELLS`` Cells    Flops    Buffers/ties Distance to    Area um2
                                                48,000         (with macros)
   ============= ======== ======== ============ ============== ==============
   96            46,705   10,593   152          -1,295         18,664
   112           48,248   10,841   91           +248           18,860
   128           49,728   11,089   178          +1,728         19,055
   144           51,767   11,337   173          +3,767         19,272
   ============= ======== ======== ============ ============== ==============

Each 16 entries of the counter file cost 1,500 to 2,000 cells (176 counter flops,
their increment and select logic, and a wider read multiplexer). ``NUM_CELLS`` =
112 gives 48,248 cells, the count nearest 48,000, so the parameter is set to 112
and the cell grid becomes 4 x 4 x 7. The planned 128 gave 49,728 cells.

The worst setup slacks above are the synthesis estimate with ideal clocks and
fan-out wire loads, before any repair. The worst path of every run starts at
the sequencer's resident count and ends at the counter-file entries, where the
overflow decision gates the increment of every entry. The variation between
runs (-173 to -385 ps) comes from how synthesis restructures that path, not from
the counter file's size. The path is to be registered a cycle earlier in the
RTL.
