# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	@scripts/ci.sh

# Full sign-off of a part from a clean checkout; takes hours
.PHONY: signoff signoff-lanes4
signoff:
	@PART=$(PART) scripts/signoff_all.sh

signoff-lanes4:
	@PART=lanes4 scripts/signoff_all.sh
