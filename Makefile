# Segment trigger board build
BUILD ?= $(CURDIR)/build
PYTHON ?= python3
export BUILD
UNITS = engine fitter datapath links level0 ethernet
export PYTHONPATH := $(CURDIR)/model

.PHONY: test checks lint model-test pins-test unit-tests primitives-test synth pack planted-bugs \
        $(UNITS:%=%-test) \
        model efficiency vectors skeleton pnr

# run the CI suite
test:
	$(MAKE) -j4 --output-sync=target checks
	$(MAKE) planted-bugs

checks: lint model-test pins-test unit-tests pack tb-standin tb

# lint the whole design
lint:
	sh flow/lint.sh

# check the model against the specification
model-test:
	$(PYTHON) -m pytest -q tests/model tests/flow

# check the pin file and the clock generation
pins-test:
	bash tests/pins/run.sh

# run every unit testbench
unit-tests: primitives-test $(UNITS:%=%-test)

$(UNITS:%=%-test):
	sh tests/unit/run_unit.sh $(@:%-test=%)

primitives-test:
	bash tests/primitives/run.sh

# synthesize the whole design and pack it for the device
synth:
	sh flow/full/synth.sh

pack: synth
	sh flow/full/pack.sh

# place and route the whole design on four seeds, draw it and pack the bitstream
pnr: synth
	sh flow/full/pnr.sh

# check that the suite catches each planted bug
planted-bugs:
	$(PYTHON) tools/run_mutations.py

# model-check the register protocol
model:
	$(MAKE) -C formal

# measure segment-finding efficiency
efficiency:
	$(PYTHON) tools/efficiency.py

# write the test vectors
vectors:
	$(PYTHON) tools/make_vectors.py

# place and route the I/O skeleton
skeleton:
	sh flow/skeleton/run.sh bridged

include tests/tb/tb.mk
