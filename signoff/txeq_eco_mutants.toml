# Release 1.1: mutants drawn in the modules that the release patch changes
# (txeq_dfifo and txeq_regs_apb, and the top, which wires the new bits and
# which the tool keeps in every draw). A review run, not a sign-off:
#   signoff run signoff/txeq_eco_mutants.toml --only mutants --seed N --out build/signoff/eco_mutants_N
# The units that the patch leaves alone are simulated as written, with what
# they instance (txeq_sync too, the synchronizer that the changed modules use), so that the draw falls where the
# slip detection and the STATUS bits are.
include = "signoff/txeq_eco.toml"

[[mutants.keep]]
module = "txeq_blk"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_clip"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_clkctl"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_eq"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_fft"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_ifft"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_rbuf"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_rchk"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_regs_dsp"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"

[[mutants.keep]]
module = "txeq_sync"
reason = "unchanged by the release 1.1 patch; this review draws in the changed modules only"
