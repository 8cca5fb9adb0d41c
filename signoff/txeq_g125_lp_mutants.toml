# Release 3.2: mutants in the changed modules
#
# A review run, not a sign-off:
#   signoff run signoff/txeq_g125_lp_mutants.toml --only mutants --out build/lp_mutants/run1 -j 4
#
# Release 3.2 changes the three macro wrappers, txeq_regs_apb and
# txeq_dfifo. A kept module is read as a black box, so every instance below
# it is kept with it.
# Each wrapper sits inside txeq_blk, txeq_fft, txeq_eq, txeq_ifft or
# txeq_rbuf, so keeping those five units would keep every wrapper and the
# draw would never reach them. They are therefore left open here, and their
# unchanged bodies share the draw with the wrappers. The draw takes the first
# mutant of each open module before ranking the rest, so each wrapper gets at
# least one. The multipliers inside the units, txeq_mul_cs and txeq_booth_code,
# hold no wrapper and are kept.
#
# txeq_regs is open because it holds txeq_regs_apb. The top is drawn in every
# run. A draw in txeq_regs_apb, txeq_regs and the top alone, as in release
# 3.1, is what keeping the five units as well would give.
include = "signoff/txeq_g125_lp.toml"

[[mutants.keep]]
module = "txeq_clkctl"
reason = "unchanged in release 3.2 and holds no macro wrapper"

[[mutants.keep]]
module = "txeq_clip"
reason = "unchanged in release 3.2 and holds no macro wrapper"

[[mutants.keep]]
module = "txeq_rchk"
reason = "unchanged in release 3.2 and holds no macro wrapper"

[[mutants.keep]]
module = "txeq_regs_dsp"
reason = "unchanged in release 3.2 and holds no macro wrapper"

[[mutants.keep]]
module = "txeq_sync"
reason = "unchanged in release 3.2; its instances in txeq_regs_apb are drawn at their pins"

[[mutants.keep]]
module = "txeq_mul_cs"
reason = "unchanged in release 3.2; the multiplier inside txeq_eq, which stays open for its RAM wrapper"

[[mutants.keep]]
module = "txeq_booth_code"
reason = "unchanged in release 3.2; the recoder inside txeq_eq, which stays open for its RAM wrapper"
