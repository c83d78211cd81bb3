# Protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIMEOUT ?= 900
export BUILD THREADS TIMEOUT

MODELS := link link_old_init2 link_short_reset txpath txpath_grant_in_pulse

.PHONY: model clean $(MODELS)

model: $(MODELS)
	@echo "model: every model gave its expected result"

link:
	./check.sh $@ link.m pass

# The INIT2 rule before the second review, expected to leave the link dead
link_old_init2:
	THREADS=1 ./check.sh $@ link.m 'liveness property .* violated' OLD_INIT2_RULE=true CRC_ERRORS=1 RESETS=0

# RESET shorter than a link round trip, expected to overflow a VC
link_short_reset:
	THREADS=1 ./check.sh $@ link.m 'waiting credits above the advertised credits' LONG_RESET=false CRC_ERRORS=0

txpath:
	./check.sh $@ txpath.m pass

# Grants in the cycle of the restart pulse, expected to drop a whole packet
txpath_grant_in_pulse:
	THREADS=1 ./check.sh $@ txpath.m 'flit dropped from a packet that no restart cut' GRANT_IN_PULSE=true

clean:
	rm -rf $(BUILD)
