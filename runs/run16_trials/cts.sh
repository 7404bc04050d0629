#!/bin/bash
# Trial of the block clock trim on run 15's placed top: tree stage only, 4 threads
cd /var/cache/glomma-fpr/trial16/repo
s=$(date +%s); BLOCK=fpr_top SDC_FILES=constraints/fpr_top.func.sdc openroad -no_init -no_splash -threads 4 -exit flow/stages/cts.tcl > build/fpr_top/logs/4_cts.log 2>&1; rc=$?
echo "4_cts $(( $(date +%s) - s )) s rc $rc"
