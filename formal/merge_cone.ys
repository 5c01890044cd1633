read_slang rtl/rse_aligner.sv rtl/rse_open_lines.sv build/formal/aligner_mutation.sv formal/merge_proof.sv --top rse_merge_side
prep -top rse_merge_side
memory_map
opt_clean
write_json build/formal/merge_cone.json
