..
   --------------------------------------------------------------------------
   README.rst : committed abstracts of the ECO 1 layout
   --------------------------------------------------------------------------

======================
ECO 1 Hand-off Views
======================

1. Views
========

The LEF abstract and the three Liberty timing abstracts of ``gadulka_cse``
with ECO 1 are generated from the ECO layout (``build/eco1/layout``) by the
same scripts as release 2.0's views (``scripts/handoff``). They are built in
``build/eco1/handoff`` and copied here unchanged. Release 2.0's views stay in
``views/``, which the base configurations compare with ``build/handoff``. The
ECO configurations compare the files below with ``build/eco1/handoff``
(``[[rebuilt]]``).

.. table:: Committed views of ECO 1

   ======================== =====================================================
   File                     Content
   ======================== =====================================================
   ``gadulka_cse.lef``      Outline, pins, obstructions and the M9 supply straps
   ``gadulka_cse_SS.lib``   Port timing at SS (0.63 V, 100 C), ``func`` mode
   ``gadulka_cse_TT.lib``   Port timing at TT (0.70 V, 25 C), ``func`` mode
   ``gadulka_cse_FF.lib``   Port timing at FF (0.77 V, 0 C), ``func`` mode
   ======================== =====================================================

After a new ECO layout they are refreshed by::

   make eco-views
   make eco-views-copy

``make eco-handoff-check`` runs the hand-off checks on the views in
``build/eco1/handoff`` and compares the Liberty views with flat timing under
the constraints of both speed grades. The check folders are ``check`` for
the 1.0 GHz grade and ``check_g125`` for the 1.25 GHz grade.
