cea0643b3cb4c7d5ac9c102ab3d32e00bb6ecd30574420810f9a9cd563b9d589  release 1.2 (04a2fd1): build/eco12/pnr/6_final.def without date lines
