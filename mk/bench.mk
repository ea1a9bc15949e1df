# Function checks of the sign-off command and the project's own checks on the bench output

SIGNOFF_THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: bench verify transcripts ci

bench:
	signoff run signoff/pru.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/bench

# Bench, coverage and mutants, as CI runs them
verify:
	signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/verify

# Every bench log against the Python reference model, and the bad case that must fail
transcripts:
	python3 scripts/check_transcript.py $(SIGNOFF_OUT)/verify/bench/run.*.log
	python3 scripts/check_transcript.py tests/cases/transcript_good.log
	! python3 scripts/check_transcript.py tests/cases/transcript_reordered.log > build/transcript_bad.log 2>&1

ci:
	$(MAKE) -k verify transcripts flow-ci
