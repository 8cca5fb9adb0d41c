# Release 2.0: mutants drawn in the modules that release 2.0 rewrites
# (txeq_fft, txeq_ifft, txeq_eq, txeq_clip, txeq_rchk, txeq_mul_cs and
# txeq_rbuf, and the top, which the tool keeps in every draw). A review run,
# not a sign-off:
#   signoff run signoff/txeq_r2_mutants.toml --only mutants --seed N --out build/signoff/r2_mutants_N
# The modules that 2.0 takes unchanged from release 1.1 are simulated as
# written, so that the draw falls where the rewrites are. The registers, the
# synchronizers and the reset synchronizers sit inside kept modules.
include = "signoff/txeq_r2.toml"

[[mutants.keep]]
module = "txeq_blk"
reason = "unchanged in release 2.0; this review draws in the rewritten modules only"

[[mutants.keep]]
module = "txeq_clkctl"
reason = "unchanged in release 2.0; this review draws in the rewritten modules only"

[[mutants.keep]]
module = "txeq_dfifo"
reason = "unchanged in release 2.0; this review draws in the rewritten modules only"

[[mutants.keep]]
module = "txeq_regs"
reason = "unchanged in release 2.0; this review draws in the rewritten modules only"

[[mutants.keep]]
module = "txeq_booth_code"
reason = "unchanged in release 2.0; this review draws in the rewritten modules only"
