# ---------------------------------------------------------------------------
# grade.mk : core clock period that the layout is built for
# ---------------------------------------------------------------------------

# One layout serves both speed grades. Synthesis and the layout flow time
# the core clock at the 1.25 GHz grade's period, and sign-off judges the
# layout at both grades (signoff/gadulka_cse.toml, gadulka_cse_g125.toml).
LAYOUT_PERIOD_PS := 800
