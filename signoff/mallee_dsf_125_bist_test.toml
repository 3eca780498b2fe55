# =============================================================================
# mallee_dsf_125_bist_test.toml : release 2.2's power during its self-test
# =============================================================================

# Release 2.2's configuration with the self-test's bench run as the power
# workload, for the power and static drop of specification section 21.7 (make
# bist-test-power, --only power,ir). The window is the passing test of the
# softreset run, from the edge where its START acts to the last edge at which
# BUSY still reads 1. Sign-off's power charges each macro's access energy at
# the product of its enables' duties, which counts 79% of it in the test, so
# the rest is added to each macro: 2.65 mW, derived in section 21.7.3.

include = "signoff/mallee_dsf_125_bist.toml"
name    = "mallee_dsf_125_bist_test"

[power]
workload = "test=softreset,seed=8"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.65
