# model: sru_alignment
# expect: row delivered from an overwritten or unwritten beat
s/^  if exists m : module_t do has(aligner.mask, m) \& part\[m\].fault end then/  if false then/
