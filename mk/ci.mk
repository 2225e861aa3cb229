# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	@scripts/ci.sh

# Full sign-off from a clean checkout; takes hours
.PHONY: signoff
signoff:
	@scripts/signoff_all.sh
