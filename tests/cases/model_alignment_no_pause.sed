# model: sru_alignment
# expect: no read past the skew buffer
s/^  PAUSE_AT_JOIN : 1;/  PAUSE_AT_JOIN : 0;/
