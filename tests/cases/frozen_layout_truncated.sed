# The DEF cut off inside SPECIALNETS, as a file still being written
/^END SPECIALNETS/,$d
