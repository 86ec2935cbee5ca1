# bmu synthesis register keep

# Keep every flip-flop
# Yosys merges flops whose inputs are equal (the regional reset pipes, the links' open flags, equal bits of
# the completion words), and the merged registers lose their RTL names, so signoff's rtl check leaves them
# without a partner. Constant and unread flops are still removed.
setattr -set keep 1 {t:$*dff*}
