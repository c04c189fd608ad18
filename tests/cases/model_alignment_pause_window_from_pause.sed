# model: sru_alignment
# expect: no read past the skew buffer
s/^  PAUSE_WINDOW_FROM_DETECT : 1;/  PAUSE_WINDOW_FROM_DETECT : 0;/
