# Dalaman-NRU, capture mode
set ::nru_mode capture
source constraints/nru.sdc
