s/apb_requests.push_back('{ticket, write, addr, data});/apb_requests.push_back('{ticket, write, addr, write \&\& addr == ADDR_CTRL ? data \& ~32'h4 : data});/
