# The nets are cut off.
/^NETS/,/^END NETS/d
