# Broken copies of the 1.0 database for the ECO's own checks:
# renamed (one unit flag register renamed) or gated (a sticky flop moved to a
# gated data-path leaf)

read_db $::env(START_DB)
set block [ord::get_db_block]

switch $::env(BAD) {
  renamed {
    set flop [$block findInst {u_ifft_row.sat$_SDFF_PP0_}]
    $flop rename {u_ifft_row.sat_copy$_SDFF_PP0_}
  }
  gated {
    set sticky [$block findInst {u_core_regs.sticky\[0\]$_SDFF_PP0_}]
    set gated_leaf [[[$block findInst {u_fft_col.sat$_SDFF_PP0_}] findITerm CLK] getNet]
    set clock [$sticky findITerm CLK]
    odb::dbITerm_disconnect $clock
    odb::dbITerm_connect $clock $gated_leaf
  }
  default {
    error "BAD must be renamed or gated"
  }
}
write_db $::env(BAD_DB)
