# model: sru_alignment
# expect: row delivered from an overwritten or unwritten beat
s/^  PAUSE_AT_JOIN : 1;/  PAUSE_AT_JOIN : 0;/
