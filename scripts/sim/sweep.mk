# SEED SWEEP
# Every randomized run of both benches over many seeds and both clock grades, on the RTL with the
# RTL-only checks bound in (the pipelines' clock check, the ring handshake probe). SWEEP_RTL names a
# folder of rtl/ whose modules replace those of the same name, such as release_1_0. The runs are held
# to six cores, beside the layout builds.
SWEEP_RTL ?= rtl
SWEEP_SEEDS ?= 200
SWEEP_SHORT_SEEDS ?= 20
SWEEP_PERIODS ?= 0.7407 0.6667
SWEEP_CPUS ?= 9-14
SWEEP_JOBS ?= 6
SWEEP_DESIGN ?=
SWEEP_ARGS = --build "$(SWEEP_BUILD_CMD)" --rtl $(SWEEP_RTL) --periods "$(SWEEP_PERIODS)" \
  --cpus "$(SWEEP_CPUS)" --jobs $(SWEEP_JOBS)

.PHONY: seed-sweep seed-sweep-short bench-rtl bench-rtl-tile bench-rtl-top

seed-sweep:
	$(PYTHON) scripts/sim/seed_sweep.py $(SWEEP_ARGS) --seeds $(SWEEP_SEEDS) --out build/sweep/$(SWEEP_RTL)

seed-sweep-short:
	$(PYTHON) scripts/sim/seed_sweep.py $(SWEEP_ARGS) --seeds $(SWEEP_SHORT_SEEDS) --out build/sweep/$(SWEEP_RTL)_short

# The design descriptions' own runs, as sign-off plays them, with the RTL-only checks bound in.
# SWEEP_DESIGN names a variant of the descriptions, such as _eco or _fast.
bench-rtl: bench-rtl-tile bench-rtl-top

bench-rtl-tile:
	$(PYTHON) scripts/sim/seed_sweep.py $(SWEEP_ARGS) --design-runs --design-suffix "$(SWEEP_DESIGN)" --levels tile \
	  --out build/sweep/$(SWEEP_RTL)$(SWEEP_DESIGN)_runs_tile

bench-rtl-top:
	$(PYTHON) scripts/sim/seed_sweep.py $(SWEEP_ARGS) --design-runs --design-suffix "$(SWEEP_DESIGN)" --levels fe \
	  --out build/sweep/$(SWEEP_RTL)$(SWEEP_DESIGN)_runs_top
