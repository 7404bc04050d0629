#!/bin/bash
# Trial of the long-leaf taps on run 16's placed top: tree stage only, 4 threads, with run 16's slice views
cd /var/cache/glomma-fpr/trial17/repo
s=$(date +%s); BLOCK=fpr_top SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -threads 4 -exit flow/stages/cts.tcl > build/fpr_top/logs/4_cts.log 2>&1; rc=$?
echo "4_cts $(( $(date +%s) - s )) s rc $rc"
