# ---------------------------------------------------------------------------
# Makefile : kit set-up on its own, as make -C kit
# ---------------------------------------------------------------------------

KIT_OUT ?= ../build/kit/$(or $(KIT),asap7)

include kit.mk

.DEFAULT_GOAL := kit
