# Handover cancel of release 1.1 as a metal-only change on release 1.0's top. A write of HO_ARM with bit 31 set
# gates the arm strobe off (no accept, no late error) and clears the armed and next bits through the armed term that
# both hold paths share. Pins are named on release 1.0's netlist, whose sums the build checks first.
#
# Each gate: name, spare cell type, inputs as PIN SOURCE, and the loads that move to its output. A source is a
# driver pin (INSTANCE/PIN) of the base netlist or another gate of this list. An optional fifth field names the
# instance to take, which must be a spare.

set eco_gates {
  {cancel NOR2x1 {A u_regfile.arm_we$_SDFF_PP0_/QN B u_regfile.acc_wdata[31]$_DFFE_PP_/QN} {}}
  {keep INVx2 {A cancel} {}}
  {armed_kept AO22x1 {A1 _37035_/Y A2 keep} {_37036_/A2 _37071_/E}}
  {arm_try_n NAND2x1 {A _35406_/Y B u_regfile.acc_wdata[31]$_DFFE_PP_/QN} {_35409_/B2}}
  {arm_try INVx2 {A arm_try_n} {_35411_/B _37132_/B}}
}
