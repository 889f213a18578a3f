..
   --------------------------------------------------------------------------
   README.rst : ECO 1, access errors on spare cells
   --------------------------------------------------------------------------

====================
ECO 1: Access Errors
====================

ECO 1 makes the AHB-Lite slave answer with the two-cycle ERROR response
where the register map cannot serve an access: an unmapped word, a write to
a read-only register or a read of ``COMMIT`` (Gadulka-CSE Interface
Datasheet, section 5.1). It is made on release 2.0's layout from spare cells
and new wiring on M1 to M4, and with it the block is release 2.1.

1. Files
========

The folder holds the change and what the ECO stage needs to apply it. The
stage itself is described in the flow README, section 12.

.. table:: Files of ECO 1

   ===================== ===============================================================
   File                  Content
   ===================== ===============================================================
   ``rtl.patch``         The refusal decode in ``u_regs`` (``rtl/cse_ahb_regs.v``)
   ``model.patch``       The same decision in the reference model
   ``tb.patch``          The bus master's wait-state and read-data records, the
                         expectations of the existing runs, and the ``access_error`` run
   ``base.sha256``       The DEF hash of release 2.0's layout (run 67), which the rebuilt
                         base must match
   ``views/``            The ECO layout's LEF and Liberty abstracts
   ``verification.rst``  Tests, mutants, coverage and misses of the change
   ===================== ===============================================================

The design files ``designs/gadulka_cse_eco1.json`` and
``designs/gadulka_cse_eco1_g125.json`` name the patched copies in
``build/eco1/src``, and the configurations ``signoff/gadulka_cse_eco1.toml``
and ``signoff/gadulka_cse_eco1_g125.toml`` sign the ECO layout off at 1.0 GHz
and 1.25 GHz.

2. Result
=========

The patch is 39 gates and 3 buffers on spares of 12 groups, with 94 nets
rerouted and no cell added, removed or moved. Runs 73 and 74 signed it off
at both grades (run record "Runs 73 and 74: ECO 1, Access Errors on
Spares").
