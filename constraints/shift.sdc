# Dalaman-NRU, shift mode
set ::nru_mode shift
source constraints/nru.sdc
