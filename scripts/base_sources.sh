#!/bin/sh
# base_sources.sh DIR PATCH STAMPS: rtl/ with PATCH applied, in DIR. The tree is replaced only
# when its content changes, and its files get content stamps as the tracked files do.
set -e
dir=${1%/}
patch=$2
stamps=$3
rm -rf $dir.new
mkdir -p $dir.new
cp -r rtl $dir.new/
patch -p1 -d $dir.new --fuzz=0 --no-backup-if-mismatch < $patch
if [ -d $dir ] && diff -r $dir $dir.new > /dev/null; then
  rm -rf $dir.new
else
  rm -rf $dir
  mv $dir.new $dir
fi
scripts/stamp_sources.sh $stamps $(find $dir -type f | sort)
