# Diagnosis s11 (runs/s11_r25_top_setup.rst): script as run on copies of run r25's and r23's databases; paths are those of the diagnosis
# 9_cts stage of the top twice on copies of r25's 8_scan_stitch.odb, 7 threads each
for k in a b; do
  cd /var/cache/melilla-s11scan/cts_$k
  env DESIGN=swz_top BUILD_DIR=/var/cache/melilla-s11scan/cts_$k/swz_top FLOW_DIR=/work/r25/flow SLICE_DIR=/var/cache/melilla-s11scan/r25/slice THREADS=7     SDC_FILE=/work/r25/flow/sdc/swz_top_func.sdc FLOW_HOME=/opt/orfs/flow     taskset -c 8-14 openroad -no_init -no_splash -threads 7 -exit /work/r25/flow/scripts/top_clock_tree.tcl > /var/cache/melilla-s11scan/cts_$k/9_cts.log 2>&1
  echo "$k rc $?"
done
