#!/bin/bash
# Cell models for gate-level simulation
# The kit ships behavioural models of its RVT cells only, so the LVT and SLVT names are made from them at run time,
# in the build folder, because the three flavours share their logic. Each model file repeats the shared UDPs, so
# they are gathered into one file and dropped from the rest.
set -e
out=${1:?usage: gate_models.sh OUTDIR}
source_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out
rm -f $out/*.v
for file in $(ls $source_dir/asap7sc7p5t_*_RVT_*.v); do
  awk '/^primitive /{keep=1} keep{print} /^endprimitive/{keep=0}' $file
done | awk '/^primitive /{name=$2; sub(/\(.*/, "", name); skip=(name in seen); seen[name]=1} !skip{print} /^endprimitive/{skip=0}' > $out/primitives.v
for file in $(ls $source_dir/asap7sc7p5t_*_RVT_*.v); do
  group=$(basename $file | sed 's/asap7sc7p5t_\([A-Z]*\)_RVT.*/\1/')
  for flavour in R L SL; do
    # Delay flop outputs by 10 ps, so that a zero-delay clock tree can't race the data
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $file |
      awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' |
      awk '/^module (DFF|SDF)/{flop=1} /^endmodule/{flop=0} flop && /^\tbuf \((Q|QN),/{sub(/buf \(/, "buf #0.01 (")} {print}' > $out/${group}_${flavour}.v
  done
done
echo "gate_models: $(grep -c '^primitive' $out/primitives.v) primitives, $(cat $out/*_?.v $out/*_SL.v | grep -c '^module') cell models in $out"
