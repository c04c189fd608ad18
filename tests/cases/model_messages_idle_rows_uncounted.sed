# model: sru_messages
# expect: realignment without a reset of the far die
s/^  IDLE_ROWS_COUNTED : 1;/  IDLE_ROWS_COUNTED : 0;/
s/^  RESETS : .*;/  RESETS : 0;/
s/^  WRITES : .*;/  WRITES : 0;/
/^liveness/,$d
