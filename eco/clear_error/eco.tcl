# CHANGED REGISTERS
# Configuration item 2 clears wb_error. Only the error register's next state
# changes: the decode reads the packet register, and no register is added.
set eco_registers {u_writeback.wb_error}

# NAMES
set eco_prefix eco_clear_error_
