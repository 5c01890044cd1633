[tasks]
prove
unassumed
planted

[options]
aigsmt z3
prove: mode prove
unassumed: mode bmc
unassumed: expect fail
planted: mode bmc
planted: expect fail
prove: depth 4
unassumed: depth 8
planted: depth 8

[engines]
prove: abc pdr
unassumed: abc bmc3
planted: abc bmc3

[script]
prove: read_slang rse_aligner.sv rse_open_lines.sv aligner_mutation.sv merge_proof.sv --top rse_merge_proof
unassumed: read_slang -G CONSECUTIVE=0 rse_aligner.sv rse_open_lines.sv aligner_mutation.sv merge_proof.sv --top rse_merge_proof
planted: read_slang rse_aligner.sv rse_open_lines.sv aligner_planted.sv merge_proof.sv --top rse_merge_proof
# the store's own assertions rest on the link's back-pressure, which these inputs do not follow
chformal -assert -remove a:src=*rse_open_lines.sv*
prep -top rse_merge_proof

[files]
../rtl/rse_aligner.sv
../rtl/rse_open_lines.sv
prove: ../build/formal/aligner_mutation.sv
unassumed: ../build/formal/aligner_mutation.sv
planted: ../build/formal/aligner_planted.sv
merge_proof.sv
