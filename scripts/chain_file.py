# ----------------------------------------------------------------------------
# chain_file.py  Reader of a level's scan chain description
# ----------------------------------------------------------------------------

import json
import re


def bit(port):
    match = re.match(r'^\w+\[(\d+)\]$', port)
    if not match:
        raise ValueError('port %s has no bit index' % port)
    return int(match.group(1))


def entry(scan_in, scan_out, length, inversions, source):
    return {'scan_in': scan_in, 'scan_out': scan_out, 'in_bit': bit(scan_in), 'out_bit': bit(scan_out),
            'length': length, 'inversions': inversions, 'source': source}


def read(path, block_files=None):
    """The level's own chains, then those that pass through a hardened block,
    which take the length and inversions of the block's chain from its file."""
    with open(path) as handle:
        data = json.load(handle)
    chains = []
    for chain in data['chains']:
        flops = [element for element in chain['elements'] if element['kind'] == 'flop']
        if len(flops) != chain['length']:
            raise ValueError('%s chain %s: length %d, but %d flops listed'
                             % (path, chain['chain'], chain['length'], len(flops)))
        inverting = sum(element['inverts'] for element in chain['elements'])
        if inverting != chain['inversions']:
            raise ValueError('%s chain %s: %d inversions, but %d inverting elements listed'
                             % (path, chain['chain'], chain['inversions'], inverting))
        chains.append(entry(chain['scan_in'], chain['scan_out'], chain['length'], chain['inversions'],
                            '%s chain %s' % (data['block'], chain['chain'])))
    for through in data.get('block_chains', []):
        block_path = (block_files or {}).get(through['block'])
        if not block_path:
            raise ValueError('%s: chains pass through %s, whose chain file is not given' % (path, through['block']))
        with open(block_path) as handle:
            block = json.load(handle)
        inner = [chain for chain in block['chains'] if chain['chain'] == through['block_chain']]
        if len(inner) != 1:
            raise ValueError('%s has no chain %s' % (block_path, through['block_chain']))
        chains.append(entry(through['scan_in'], through['scan_out'], inner[0]['length'], inner[0]['inversions'],
                            '%s chain %s' % (through['instance'], through['block_chain'])))
    return chains
