# req_tready loses its reset and holds its old value instead
s/^\( *\)req_tready <= 1'b0;/\1req_tready <= req_tready;/
