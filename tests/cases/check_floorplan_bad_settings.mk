export DESIGN_NAME = sru_module
export PLATFORM = asap7

# a square die that the placed design does not have
export DIE_AREA = 0 0 80.00 80.00
export CORE_AREA = 1.08 1.08 78.92 78.92

# the two SRAM pairs named the wrong way round
export TRANSMIT_MEMORY = u_skew_buffer.u_memory
export RECEIVE_MEMORY = u_tx_fifo.u_memory
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# one routing layer too many
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
