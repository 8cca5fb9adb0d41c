# Release 3.1: mutants drawn in txeq_regs_apb, the module that the RELEASE
# register changes. A review run, not a sign-off:
#   signoff run signoff/txeq_g125_eco_mutants.toml --only mutants --out build/signoff/g125_eco_mutants
# A kept module keeps its submodules, so the units at the top and the dsp
# side of the register file are kept and txeq_regs is not, since it holds
# txeq_regs_apb. The top is drawn in every run.
include = "signoff/txeq_g125_eco.toml"

[[mutants.keep]]
module = "txeq_clkctl"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_blk"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_fft"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_eq"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_ifft"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_rbuf"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_clip"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_rchk"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_dfifo"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_regs_dsp"
reason = "unchanged in release 3.1; this review draws in the changed module only"

[[mutants.keep]]
module = "txeq_sync"
reason = "unchanged in release 3.1; this review draws in the changed module only"
