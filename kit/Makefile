# ---------------------------------------------------------------------------
# Makefile : kit set-up on its own, as make -C kit
# ---------------------------------------------------------------------------

# The set-up is made from the checkout's root, as the project's Makefile
# makes it. Its files name their sources by path, and a block hashes them
# into its layout's content stamps, so a run from this folder would write
# other bytes and redo the layout.
KIT_ROOT := $(abspath $(CURDIR)/..)

.DEFAULT_GOAL := kit

.PHONY: kit kit-clean
kit kit-clean:
	$(MAKE) --no-print-directory -C $(KIT_ROOT) -f kit/kit.mk $@
