#!/bin/bash
# The twenty-fifth run's ECO from the electrical round on, run by hand at
# b181389 in that run's clone, with the commands of the make loop of the eco
# stage: the mend session of the electrical round (whose first session had
# stopped on the open check's wrapper, its state file written by hand from
# the hold round's figures), then the rounds after it. Not part of the
# build or of CI; runs/twentyfifth_run.rst tells the run. The state file
# build/eco_mend_state.tcl, written before this script, held:
#   set before {near 18 diode_fanout 0 clock_slew 0.282 setup -0.124 setup_tns -0.28 hold_slow 0.194 hold_fast 0.038 hold_tns 0.00 electrical 161 markers 0}
#   set opens_before {}
#   set mend_nets {net33765}
cd /var/cache/ldt/r25
OPENROAD="openroad -no_init -no_splash -exit -threads 14"
export BUILD=build; LOGS=build/logs
run_round() {
  round=$1; first=$2
  if [ "$first" = 1 ]; then rm -f $BUILD/eco_mend_state.tcl; fi
  for mend in 0 1; do
    if [ "$first" = 0 ] && [ $mend -eq 0 ]; then continue; fi
    if [ $mend -eq 1 ] && [ ! -f $BUILD/eco_mend_state.tcl ]; then break; fi
    log=$LOGS/eco_$round$( [ $mend -eq 1 ] && echo _mend ).log
    echo "$(date +%H:%M) round $round mend $mend"
    ECO_ROUND=$round ECO_MEND=$mend timeout 5400 $OPENROAD flow/eco.tcl > $log 2>&1; status=$?
    if [ $status -ne 0 ]; then echo "FAIL $round $status"; tail -20 $log; exit 1; fi
  done
}
run_round electrical 0
for round in electrical_again electrical_margin electrical_last setup_last setup_paths clock_leaves; do run_round $round 1; done
rm -f $BUILD/eco_mend_state.tcl
echo "$(date +%H:%M) rounds done"
