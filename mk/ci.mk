.PHONY: ci
ci:
	scripts/ci_checks.sh
