# Diagnostic of the twenty-sixth run, not part of the build or of CI
# (runs/twentysixth_run.rst): prints the paths, points, vias and patches
# of one net's routed wire as the database holds them. DB names the
# database and NET the net; run with openroad -exit from the repository.
read_db $::env(DB)
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
foreach it [$net getITerms] { puts "iterm [[$it getInst] getName]/[[$it getMTerm] getName] [[$it getInst] getLocation]" }
set dec [odb::dbWireDecoder]
$dec begin [$net getWire]
while {1} {
  set op [$dec next]
  if {$op == 12} break
  set s ""
  switch $op {
    0 { set s "PATH [[$dec getLayer] getName]" }
    1 { set s "JUNCTION jid=[$dec getJunctionValue] [[$dec getLayer] getName]" }
    2 { set s "SHORT" }
    3 { set s "VWIRE" }
    4 { set s "POINT [$dec getPoint]" }
    5 { set s "POINT_EXT [$dec getPoint_ext]" }
    6 { set s "VIA [[$dec getVia] getName]" }
    7 { set s "TECH_VIA [[$dec getTechVia] getName]" }
    8 { set s "RECT" }
    9 { set s "ITERM [[[$dec getITerm] getInst] getName]" }
    10 { set s "BTERM" }
    11 { set s "RULE" }
    default { set s "op $op" }
  }
  puts "[$dec getJunctionId] $s"
}
