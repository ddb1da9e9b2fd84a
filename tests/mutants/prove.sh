#!/bin/sh
# prove.sh TOP FILE EDIT OUT RTL...: the design TOP with FILE changed by the sed script EDIT,
# proved equal to the design as written; every register keeps its name, so each is compared
# with its own copy. Exit status 0 only when every compared signal is proved.
set -e
top=$1 file=$2 edit=$3 out=$4
shift 4
mkdir -p $out
sed -f $edit $file > $out/$(basename $file)
if cmp -s $file $out/$(basename $file); then
  echo "FAIL $edit changes nothing in $file"
  exit 1
fi
diff $file $out/$(basename $file) > $out/edit.diff || true
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
mutated=$(echo "$@" | tr ' ' '\n' | sed "s#^$file\$#$out/$(basename $file)#" | tr '\n' ' ')
{
  for design in gold:"$*" gate:"$mutated"; do
    name=${design%%:*}
    echo "read_liberty -lib $cells $sram"
    echo "read_slang --top $top ${design#*:}"
    echo "hierarchy -top $top"
    # asynchronous resets as synchronous ones, which the SAT proof can read
    echo "proc; flatten; memory -nomap; async2sync; opt_clean"
    echo "rename $top $name"
    echo "design -stash $name"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple"
  echo "equiv_status -assert"
} > $out/prove.ys
if yosys -q -l $out/prove.log $out/prove.ys > /dev/null 2>&1; then
  grep 'Equivalence successfully proven' $out/prove.log
  echo "PASS $edit: equal"
else
  grep -i 'unproven\|error' $out/prove.log | tail -n 5
  echo "FAIL $edit: not proved equal"
  exit 1
fi
