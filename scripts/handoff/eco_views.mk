# ---------------------------------------------------------------------------
# eco_views.mk : hand-off views and checks of an ECO layout
# ---------------------------------------------------------------------------

# An ECO's views are built by handoff.mk from the ECO layout into a folder
# of their own, and its copies are kept in eco/NAME/views. The release's
# views/ and build/handoff stay as the base configurations judge them.
ECO_VIEWS_SOURCE   := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
ECO_VIEWS_REPO     := $(abspath $(ECO_VIEWS_SOURCE)/../..)
ECO_VIEWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

ECO                ?= eco1
ECO_HANDOFF_LAYOUT ?= $(ECO_VIEWS_REPO)/build/$(ECO)/layout
ECO_HANDOFF_OUT    ?= $(ECO_VIEWS_REPO)/build/$(ECO)/handoff
ECO_VIEWS          ?= $(ECO_VIEWS_REPO)/eco/$(ECO)/views
ECO_HANDOFF_RUN    ?= unrecorded run

ifeq ($(HANDOFF_GRADES),)
$(error eco_views.mk is read after scripts/handoff/handoff.mk)
endif

ECO_LAYOUT_FILES = 6_final.odb 6_final.def gadulka_cse.final.gds
ECO_VIEW_FILES   = gadulka_cse.lef gadulka_cse_SS.lib gadulka_cse_TT.lib gadulka_cse_FF.lib

# The base's folders are refused, since an ECO view there would change
# what the base configurations' rebuilt check compares.
ifeq ($(abspath $(ECO_HANDOFF_OUT)),$(ECO_VIEWS_REPO)/build/handoff)
$(error ECO_HANDOFF_OUT is the release's build/handoff)
endif
ifeq ($(abspath $(ECO_VIEWS)),$(ECO_VIEWS_REPO)/views)
$(error ECO_VIEWS is the release's views/)
endif

ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(ECO_VIEWS_MAKEFILE) \
                   HANDOFF_LAYOUT=$(abspath $(ECO_HANDOFF_LAYOUT)) HANDOFF_OUT=$(abspath $(ECO_HANDOFF_OUT)) \
                   HANDOFF_RUN="$(ECO_HANDOFF_RUN)"

.PHONY: eco-views eco-views-copy eco-handoff-check

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

eco-views:
	@for file in $(ECO_LAYOUT_FILES); do \
	    test -s $(ECO_HANDOFF_LAYOUT)/$$file || { echo "eco-views: FAIL no $$file in $(ECO_HANDOFF_LAYOUT)"; exit 1; }; \
	done
	$(ECO_HANDOFF_MAKE) handoff-views

eco-views-copy:
	@for file in $(ECO_VIEW_FILES); do \
	    test -s $(ECO_HANDOFF_OUT)/$$file || { echo "eco-views-copy: FAIL no $$file in $(ECO_HANDOFF_OUT)"; exit 1; }; \
	done
	mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_HANDOFF_OUT)/,$(ECO_VIEW_FILES)) $(ECO_VIEWS)/

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The base's checks at the 1.0 GHz grade, then the Liberty comparison under
# the constraints of every other grade. Every check runs, whatever the
# others found.
eco-handoff-check:
	@status=0; \
	$(ECO_HANDOFF_MAKE) handoff-check || { echo "eco-handoff-check: handoff-check failed"; status=1; }; \
	for grade in $(filter-out g100,$(HANDOFF_GRADES)); do \
	    echo "eco-handoff-check: Liberty against flat timing, grade $$grade"; \
	    for check in handoff-check-liberty handoff-check-liberty-target; do \
	        $(ECO_HANDOFF_MAKE) $$check HANDOFF_GRADE=$$grade \
	            || { echo "eco-handoff-check: $$check failed at grade $$grade"; status=1; }; \
	    done; \
	done; \
	exit $$status
