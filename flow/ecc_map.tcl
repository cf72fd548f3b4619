# The ECC modules are mapped here as written, before the main abc pass, because the parity trees
# that pass rebalances cannot be proved against the RTL within the rtl check's conflict limit.
# The syndrome trees come out two XOR levels deeper than the main pass makes them.
set ecc_modules {rmt_ecc_encode$* rmt_ecc_decode$*}
set ecc_abc_options [lreplace $::abc_args 1 1 [file join [file dirname [info script]] ecc_map.abc]]

yosys proc {*}$ecc_modules
opt_expr {*}$ecc_modules
opt_clean {*}$ecc_modules
wreduce {*}$ecc_modules
techmap {*}$ecc_modules
opt_clean {*}$ecc_modules
abc {*}$ecc_abc_options {*}$ecc_modules
opt_clean {*}$ecc_modules
