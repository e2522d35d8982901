# hju_top rehearsal

# Move REVISION from 0x11 to 0x12
revision 0 low
revision 1 high
