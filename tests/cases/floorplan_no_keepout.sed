# fault: soft blockage in front of
/^BLOCKAGES/,/^END BLOCKAGES/d
