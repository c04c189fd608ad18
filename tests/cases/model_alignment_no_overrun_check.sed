# model: sru_alignment
# expect: row delivered from an overwritten or unwritten beat
s/^  OVERRUN_CHECK : 1;/  OVERRUN_CHECK : 0;/
