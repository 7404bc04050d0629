#!/bin/bash
# Trial of commit 7b79b95's scan-hop pass on run 15's placed top: tree stage and global route only, 4 threads
cd /var/cache/glomma-fpr/trial15
mkdir -p build/fpr_top/logs build/fpr_top/reports
s=$(date +%s); BLOCK=fpr_top SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -threads 4 -exit flow/stages/cts.tcl > build/fpr_top/logs/4_cts.log 2>&1 || exit 1
echo "4_cts $(( $(date +%s) - s )) s"
s=$(date +%s); BLOCK=fpr_top SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -threads 4 -exit /var/cache/glomma-fpr/sitest/route_gr_only.tcl > build/fpr_top/logs/5_grt.log 2>&1 || exit 1
echo "5_grt $(( $(date +%s) - s )) s"
