# ============================================================
# pdn_post.tcl  SRAM halos back after the power grid
# ============================================================

foreach entry $::mce_pdn_halos {
    lassign $entry name left bottom right top
    odb::dbBox_create [[ord::get_db_block] findInst $name] $left $bottom $right $top
}
utl::info FLW 990 "pdn: [llength $::mce_pdn_halos] SRAM halos restored"
source flow/mce_top/edge_obstructions.tcl
