# Dalaman-NRU, func mode
set ::nru_mode func
source constraints/nru.sdc
