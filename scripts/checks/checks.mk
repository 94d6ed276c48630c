# Target checks beside the sign-off

CHECK_THREADS ?= 4
CHECK_SLICE_DB ?= build/mtr_slice/results/asap7/mtr_slice/base/6_final.odb
CHECK_TOP_DB ?= build/mtr_top/results/asap7/mtr_top/base/6_final.odb
CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB)

.PHONY: check-targets-slice check-targets-top check-targets-bad

check-targets-slice:
	$(CHECK_ENV) bash scripts/checks/run_checks.sh slice $(CHECK_SLICE_DB)

check-targets-top:
	$(CHECK_ENV) bash scripts/checks/run_checks.sh top $(CHECK_TOP_DB)

# Each faulty input must fail its check
check-targets-bad:
	$(CHECK_ENV) bash scripts/checks/run_bad.sh
