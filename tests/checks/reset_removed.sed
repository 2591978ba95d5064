# harq_crc_ok loses its reset value
/^ *harq_crc_ok *<= 1'b0;$/d
