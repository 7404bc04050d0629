#!/bin/bash
# Global route of the long-leaf tap trial tree database (run 16 placement), 4 threads
cd /var/cache/glomma-fpr/trial17/repo
s=$(date +%s); BLOCK=fpr_top SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -threads 4 -exit runs/run15_trials/route_gr_only.tcl > build/fpr_top/logs/5_grt.log 2>&1; rc=$?
echo "5_grt $(( $(date +%s) - s )) s rc $rc"
